module wce_result_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        write,
  input  logic [2:0]  write_word,
  input  logic [31:0] write_data,
  output logic        room,
  output logic        ram_wr_en,
  output logic [7:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data,
  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        record_done,
  output logic [5:0]  published,
  output logic [5:0]  records
);

  logic       in_record;
  logic       write_taken;
  logic       record_end;
  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray_sync;
  logic [5:0] read_pointer_seen;

  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;
  logic [5:0] write_gray_sync;

  // write side, clk_qtr
  // After a host reset the words of a record already begun are dropped, up to
  // the next word 0.
  assign write_taken = write & (in_record | (write_word == 3'd0));
  assign record_end = write_taken & (write_word == 3'd7);
  assign write_pointer_next = write_pointer + 6'd1;

  assign ram_wr_en = write_taken;
  assign ram_wr_addr = {write_pointer[4:0], write_word};
  assign ram_wr_data = write_data;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      in_record <= 1'b0;
      write_pointer <= 6'd0;
      write_gray <= 6'd0;
    end else begin
      if (write_taken) begin
        in_record <= 1'b1;
      end

      // published only with a record's eighth word
      if (record_end) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    wce_sync u_sync (
      .clk   (clk_write),
      .rst_n (rst_write_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_read_decode
    assign read_pointer_seen[i] = ^read_gray_sync[5:i];
  end

  assign room = (write_pointer[4:0] != read_pointer_seen[4:0]) | (write_pointer[5] == read_pointer_seen[5]);

  // read side, hclk
  assign read_pointer_next = read_pointer + 6'd1;
  assign records = published - read_pointer;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
    end else if (record_done) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    wce_sync u_sync (
      .clk   (clk_read),
      .rst_n (rst_read_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_write_decode
    assign published[i] = ^write_gray_sync[5:i];
  end

endmodule
