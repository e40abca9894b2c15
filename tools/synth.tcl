set top $::env(TOP)
set reports $::env(REPORTS)
file mkdir $reports [file dirname $::env(NETLIST)]

set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIBS)
read_lef {*}$::env(LEFS)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, so that the sign-off register check and the
# equivalence check can pair every register of the text with one cell
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources_options {}
foreach module $::env(BLACKBOXES) {
  lappend sources_options -blackbox $module
}
read_rtl -top $top {*}$sources_options {*}$::env(SOURCES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -stages $::env(STAGES)

# reports
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 20 -format full > $reports/synth_checks.rpt
report_wns > $reports/synth_wns.rpt
report_tns > $reports/synth_tns.rpt

write_netlist $::env(NETLIST)
