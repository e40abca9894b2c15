module wce_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // a kit cell, so that the clock root is one known gate for the constraints
  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk)
  );

endmodule
