module wce_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic held;

  // cleared at once by the incoming reset, even with clk stopped
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held <= 1'b0;
    end else begin
      held <= 1'b1;
    end
  end

  // scan cells never drive a reset in shift
  assign rst_n = held | test_mode;

endmodule
