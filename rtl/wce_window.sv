module wce_window (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       word_valid,
  input  logic       word_last,
  input  logic       tap_start,
  input  logic       late_start,
  input  logic       late_lane,
  input  logic [7:0] pre,
  input  logic [4:0] lead,
  input  logic [7:0] energy_length,
  input  logic       sent,
  output logic       advance,
  output logic       capture,
  output logic       first,
  output logic       lane_a,
  output logic       lane_b,
  output logic       energy_a,
  output logic       energy_b,
  output logic [8:0] position_a,
  output logic [8:0] position_b,
  output logic       done
);

  logic               flushing;
  logic               running;
  logic signed [10:0] position;
  logic signed [10:0] current;
  logic signed [10:0] next;
  logic signed [10:0] window_length;
  logic signed [10:0] energy_limit;
  logic               active;
  logic               finish;
  logic [1:0]         ending;

  // after the last sample of a capture, the line moves on its own until the window is through
  assign advance = word_valid | flushing;
  assign capture = advance & tap_start;
  assign first = advance & late_start;

  // index of lane a counted from the window start
  assign window_length = 11'sd256 - $signed({3'b000, pre}) + $signed({6'b000000, lead});
  assign energy_limit = $signed({3'b000, energy_length});
  assign current = first ? (late_lane ? -11'sd1 : 11'sd0) : position;
  assign next = current + 11'sd1;
  assign active = advance & (first | running);
  assign lane_a = active & (current >= 11'sd0) & (current < window_length);
  assign lane_b = active & (next < window_length);
  assign energy_a = lane_a & (current < energy_limit);
  assign energy_b = lane_b & (next < energy_limit);
  assign finish = active & (current + 11'sd2 >= window_length);
  assign position_a = current[8:0];
  assign position_b = next[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      running <= 1'b0;
      position <= '0;
      ending <= '0;
      done <= 1'b0;
    end else begin
      if (word_valid && word_last) begin
        flushing <= 1'b1;
      end
      if (active) begin
        position <= current + 11'sd2;
      end
      if (first) begin
        running <= 1'b1;
      end
      if (finish) begin
        running <= 1'b0;
        flushing <= 1'b0;
      end
      // results settle two cycles after the last window word
      ending <= {ending[0], finish};
      if (ending[1]) begin
        done <= 1'b1;
      end else if (sent) begin
        done <= 1'b0;
      end
    end
  end

endmodule
