// kit cells for a bad run of the divider check: the clock gate has lost its
// latch, so an enable that changes on the clock edge cuts the gated pulse
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  assign GCLK = CLK & (GATE | SCE);

endmodule

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
