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
  logic [1:0]       position;
  logic [31:0]      first_word;
  logic [111:0]     meas;
  logic [15:0]      a1;
  logic [15:0]      a2;
  logic [15:0]      c;
  logic [15:0]      radius;
  logic [15:0]      freq;
  logic [15:0]      decay;

  // The result is copied when the record starts, so the fit is released then
  // and can load its next segment while the record is written.
  assign res_ready = ~fifo_write & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      position <= 2'd0;
      fifo_write <= 1'b0;
      fifo_word <= 3'd0;
    end else begin
      if (res_valid && res_ready) begin
        fifo_write <= 1'b1;
        position <= res_position;
      end else if (fifo_write && fifo_word == 3'd7) begin
        fifo_write <= 1'b0;
        event_count[position] <= event_count[position] + 16'd1;
      end

      if (fifo_write) begin
        fifo_word <= fifo_word + 3'd1;
      end
    end
  end

  // record copy, written before every read
  always_ff @(posedge clk) begin
    if (res_valid && res_ready) begin
      first_word <= {res_position, res_meas[8:7], res_flags[1], res_flags[0], 3'd0, res_meas[6:0], event_count[res_position]};
      meas <= res_meas[127:16];
      a1 <= res_a1;
      a2 <= res_a2;
      c <= res_c;
      radius <= res_radius;
      freq <= res_freq;
      decay <= res_decay;
    end
  end

  // record words
  always_comb begin
    case (fifo_word)
      3'd0: fifo_data = first_word;
      3'd1: fifo_data = {meas[15:0], meas[31:16]};
      3'd2: fifo_data = {meas[47:32], meas[63:48]};
      3'd3: fifo_data = {meas[79:64], radius};
      3'd4: fifo_data = {meas[95:80], meas[111:96]};
      3'd5: fifo_data = {a1, a2};
      3'd6: fifo_data = {freq, decay};
      default: fifo_data = {{16{c[15]}}, c};
    endcase
  end

endmodule
