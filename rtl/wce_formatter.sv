module wce_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [1:0]   res_position,
  input  logic [127:0] res_meas,
  input  logic [15:0]  res_a1,
  input  logic [15:0]  res_a2,
  input  logic [15:0]  res_c,
  input  logic [15:0]  res_radius,
  input  logic [15:0]  res_freq,
  input  logic [15:0]  res_decay,
  input  logic [1:0]   res_flags,
  input  logic         room,
  output logic         fifo_write,
  output logic [2:0]   fifo_word,
  output logic [31:0]  fifo_data
);

  logic [3:0][15:0] event_count;
  logic [15:0]      event_number;

  // The result stays on the fit's outputs until the transfer, which is made
  // with the eighth word, so the record is written from there directly.
  assign res_ready = fifo_write & (fifo_word == 3'd7);
  assign event_number = event_count[res_position];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      fifo_write <= 1'b0;
      fifo_word <= 3'd0;
    end else begin
      if (!fifo_write) begin
        fifo_write <= res_valid & room;
      end else if (res_ready) begin
        fifo_write <= 1'b0;
        event_count[res_position] <= event_number + 16'd1;
      end

      if (fifo_write) begin
        fifo_word <= fifo_word + 3'd1;
      end
    end
  end

  // record words
  always_comb begin
    case (fifo_word)
      3'd0: fifo_data = {res_position, res_meas[8:7], res_flags[1], res_flags[0], 3'd0, res_meas[6:0], event_number};
      3'd1: fifo_data = {res_meas[31:16], res_meas[47:32]};
      3'd2: fifo_data = {res_meas[63:48], res_meas[79:64]};
      3'd3: fifo_data = {res_meas[95:80], res_radius};
      3'd4: fifo_data = {res_meas[111:96], res_meas[127:112]};
      3'd5: fifo_data = {res_a1, res_a2};
      3'd6: fifo_data = {res_freq, res_decay};
      default: fifo_data = {{16{res_c[15]}}, res_c};
    endcase
  end

endmodule
