module wce_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] sample,
  input  logic        valid,
  input  logic [15:0] level,
  input  logic [15:0] slope,
  input  logic [1:0]  channel,
  input  logic        fall,
  input  logic        waiting,
  output logic        accept,
  output logic        trig
);

  logic [47:0]        previous;
  logic signed [15:0] current;
  logic signed [15:0] prior;
  logic signed [16:0] step;
  logic signed [17:0] threshold;
  logic               rising_edge;
  logic               falling_edge;
  logic               condition;

  // previous valid sample of every channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (valid) begin
      previous <= sample;
    end
  end

  always_comb begin
    case (channel)
      2'd0: begin
        current = sample[15:0];
        prior = previous[15:0];
      end
      2'd1: begin
        current = sample[31:16];
        prior = previous[31:16];
      end
      default: begin
        current = sample[47:32];
        prior = previous[47:32];
      end
    endcase
  end

  // crossing with slope
  assign step = fall ? (17'(prior) - 17'(current)) : (17'(current) - 17'(prior));
  assign threshold = {2'b00, slope};
  assign rising_edge = (prior < $signed(level)) && (current >= $signed(level));
  assign falling_edge = (prior > $signed(level)) && (current <= $signed(level));
  assign condition = (fall ? falling_edge : rising_edge) && (18'(step) >= threshold);
  assign accept = valid & waiting & (channel != 2'd3) & condition;

  // decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig <= 1'b0;
    end else begin
      trig <= accept;
    end
  end

endmodule
