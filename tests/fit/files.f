rtl/wce_fit.sv
rtl/wce_fit_read.sv
rtl/wce_fit_accumulate.sv
rtl/wce_fit_solve.sv
rtl/wce_fit_divide.sv
rtl/wce_fit_roots.sv
rtl/wce_formatter.sv
tests/fit/tb_fit.sv
