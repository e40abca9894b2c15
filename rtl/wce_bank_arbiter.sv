module wce_bank_arbiter (
  input  logic        fit_read,
  input  logic [8:0]  fit_addr,
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_taken,
  output logic        bank_en,
  output logic        bank_wr,
  output logic [8:0]  bank_addr,
  output logic [63:0] bank_wr_data
);

  // a fit read always wins, the buffered write waits
  assign write_taken = write_valid & ~fit_read;
  assign bank_en = fit_read | write_valid;
  assign bank_wr = ~fit_read;
  assign bank_addr = fit_read ? fit_addr : write_addr;
  assign bank_wr_data = write_data;

endmodule
