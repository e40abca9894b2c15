module wce_result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  published,
  output logic        record_done,
  output logic        ram_rd_en,
  output logic [7:0]  ram_rd_addr,
  input  logic [31:0] ram_rd_data,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        res_ready
);

  logic [5:0]  issue_record;
  logic [2:0]  issue_word;
  logic        available;
  logic        consume;
  logic        out_free;
  logic [1:0]  held;
  logic        pending;
  logic        pending_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  assign available = issue_record != published;
  assign consume = res_valid & res_ready;
  assign out_free = ~res_valid | res_ready;
  assign record_done = consume & res_last;

  // a read is issued only when its word will find a free register
  assign held = {1'b0, res_valid} + {1'b0, skid_valid} + {1'b0, pending} - {1'b0, consume};
  assign ram_rd_en = available & (held < 2'd2);
  assign ram_rd_addr = {issue_record[4:0], issue_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_record <= 6'd0;
      issue_word <= 3'd0;
      pending <= 1'b0;
      pending_last <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      pending <= ram_rd_en;
      pending_last <= issue_word == 3'd7;

      if (ram_rd_en) begin
        issue_word <= issue_word + 3'd1;
        if (issue_word == 3'd7) begin
          issue_record <= issue_record + 6'd1;
        end
      end

      // memory data arrives the cycle after its read
      if (out_free) begin
        if (skid_valid) begin
          res_valid <= 1'b1;
          res_data <= skid_data;
          res_last <= skid_last;
          skid_valid <= pending;
          skid_data <= ram_rd_data;
          skid_last <= pending_last;
        end else begin
          res_valid <= pending;
          if (pending) begin
            res_data <= ram_rd_data;
            res_last <= pending_last;
          end
        end
      end else if (pending) begin
        skid_valid <= 1'b1;
        skid_data <= ram_rd_data;
        skid_last <= pending_last;
      end
    end
  end

endmodule
