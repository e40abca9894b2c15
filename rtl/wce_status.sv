module wce_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       idle,
  input  logic       busy,
  input  logic       packet_done,
  input  logic       sent,
  output logic       sts_ack,
  output logic       sts_busy,
  output logic [3:0] sts_count
);

  logic [3:0] packets;
  logic [3:0] next_packets;

  assign next_packets = packets + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
      sts_busy <= 1'b0;
      sts_count <= '0;
      packets <= '0;
    end else begin
      sts_ack <= ~idle;
      sts_busy <= busy & ~packet_done & ~sent;
      if (sent) begin
        packets <= next_packets;
        sts_count <= next_packets ^ {1'b0, next_packets[3:1]};
      end
    end
  end

endmodule
