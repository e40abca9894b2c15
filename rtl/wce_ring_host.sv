module wce_ring_host (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       position,
  output logic [3:0]       rd_req,
  input  logic [3:0]       rd_ack,
  input  logic [3:0]       rd_err,
  input  logic [3:0][15:0] rd_data,
  output logic             done,
  output logic             error,
  output logic [15:0]      data
);

  logic [3:0] ack_seen;
  logic       busy;
  logic       requested;
  logic [1:0] target;

  // not cleared by hresetn, so that no request starts while a position
  // still holds the acknowledge of one from before the reset
  for (genvar p = 0; p < 4; p++) begin : g_ack_sync
    wce_sync u_ack_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (rd_ack[p]),
      .q     (ack_seen[p])
    );
  end

  // four-phase request
  // The reply is taken without a synchronizer, since the partition holds it
  // stable from before rd_ack rises until rd_req falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
      busy <= 1'b0;
      requested <= 1'b0;
      target <= 2'd0;
      done <= 1'b0;
      error <= 1'b0;
      data <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        target <= position;
      end else if (busy && !requested && !ack_seen[target]) begin
        rd_req[target] <= 1'b1;
        requested <= 1'b1;
      end else if (requested && ack_seen[target]) begin
        rd_req[target] <= 1'b0;
        requested <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
        error <= rd_err[target];
        data <= rd_data[target];
      end
    end
  end

endmodule
