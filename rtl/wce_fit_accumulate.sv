module wce_fit_accumulate #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  group_valid,
  output logic                  group_ready,
  input  logic [LANES*16-1:0]   group_samples,
  input  logic [6:0]            group_index,
  input  logic                  group_first,
  input  logic                  group_last,
  output logic                  sums_valid,
  input  logic                  sums_taken,
  output logic signed [22:0]    sum_u,
  output logic signed [22:0]    sum_v,
  output logic signed [22:0]    sum_y,
  output logic signed [39:0]    sum_uu,
  output logic signed [39:0]    sum_vv,
  output logic signed [39:0]    sum_uv,
  output logic signed [39:0]    sum_yu,
  output logic signed [39:0]    sum_yv
);

  // lane and group of each boundary sample
  localparam int LANE_0 = 0;
  localparam int LANE_1 = 1 % LANES;
  localparam int LANE_126 = 126 % LANES;
  localparam int LANE_127 = 127 % LANES;
  localparam logic [6:0] GROUP_1 = 7'(1 - LANE_1);
  localparam logic [6:0] GROUP_126 = 7'(126 - LANE_126);
  localparam logic [6:0] GROUP_127 = 7'(127 - LANE_127);

  logic               fire;
  logic signed [15:0] previous1;
  logic signed [15:0] previous2;
  logic signed [15:0] history1;
  logic signed [15:0] history2;

  logic signed [15:0] sample [LANES];
  logic signed [15:0] partner1 [LANES];
  logic signed [15:0] partner2 [LANES];
  logic signed [31:0] square [LANES];
  logic signed [31:0] lag1 [LANES];
  logic signed [31:0] lag2 [LANES];

  assign group_ready = ~group_first | ~sums_valid | sums_taken;
  assign fire = group_valid & group_ready;
  assign history1 = group_first ? 16'sd0 : previous1;
  assign history2 = group_first ? 16'sd0 : previous2;

  // lane products
  for (genvar i = 0; i < LANES; i++) begin : lane
    assign sample[i] = signed'(group_samples[16*i +: 16]);
    if (i >= 1) begin : near
      assign partner1[i] = sample[i-1];
    end else begin : near_history
      assign partner1[i] = history1;
    end
    if (i >= 2) begin : far
      assign partner2[i] = sample[i-2];
    end else if (i == 1) begin : far_history1
      assign partner2[i] = history1;
    end else begin : far_history2
      assign partner2[i] = history2;
    end
    assign square[i] = sample[i] * sample[i];
    assign lag1[i] = sample[i] * partner1[i];
    assign lag2[i] = sample[i] * partner2[i];
  end

  logic signed [39:0] group_square;
  logic signed [39:0] group_lag1;
  logic signed [39:0] group_lag2;
  logic signed [22:0] group_total;

  always_comb begin
    group_square = 40'sd0;
    group_lag1 = 40'sd0;
    group_lag2 = 40'sd0;
    group_total = 23'sd0;
    for (int i = 0; i < LANES; i++) begin
      group_square = group_square + 40'(square[i]);
      group_lag1 = group_lag1 + 40'(lag1[i]);
      group_lag2 = group_lag2 + 40'(lag2[i]);
      group_total = group_total + 23'(sample[i]);
    end
  end

  // segment sums
  logic signed [39:0] total_square;
  logic signed [39:0] total_lag1;
  logic signed [39:0] total_lag2;
  logic signed [22:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_square <= 40'sd0;
      total_lag1 <= 40'sd0;
      total_lag2 <= 40'sd0;
      total <= 23'sd0;
      previous1 <= 16'sd0;
      previous2 <= 16'sd0;
      sums_valid <= 1'b0;
    end else begin
      if (fire) begin
        total_square <= (group_first ? 40'sd0 : total_square) + group_square;
        total_lag1 <= (group_first ? 40'sd0 : total_lag1) + group_lag1;
        total_lag2 <= (group_first ? 40'sd0 : total_lag2) + group_lag2;
        total <= (group_first ? 23'sd0 : total) + group_total;
        previous1 <= sample[LANES-1];
        previous2 <= (LANES >= 2) ? sample[(LANES >= 2) ? LANES-2 : 0] : history1;
      end
      if (fire && group_last) begin
        sums_valid <= 1'b1;
      end else if (sums_taken) begin
        sums_valid <= 1'b0;
      end
    end
  end

  // boundary terms
  logic signed [15:0] sample0;
  logic signed [15:0] sample1;
  logic signed [15:0] sample126;
  logic signed [15:0] sample127;
  logic signed [31:0] square0;
  logic signed [31:0] square126;
  logic signed [31:0] square127;
  logic signed [31:0] lag1_1;
  logic signed [31:0] lag1_127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= 16'sd0;
      sample1 <= 16'sd0;
      sample126 <= 16'sd0;
      sample127 <= 16'sd0;
      square0 <= 32'sd0;
      square126 <= 32'sd0;
      square127 <= 32'sd0;
      lag1_1 <= 32'sd0;
      lag1_127 <= 32'sd0;
    end else if (fire) begin
      if (group_index == 7'd0) begin
        sample0 <= sample[LANE_0];
        square0 <= square[LANE_0];
      end
      if (group_index == GROUP_1) begin
        sample1 <= sample[LANE_1];
        lag1_1 <= lag1[LANE_1];
      end
      if (group_index == GROUP_126) begin
        sample126 <= sample[LANE_126];
        square126 <= square[LANE_126];
      end
      if (group_index == GROUP_127) begin
        sample127 <= sample[LANE_127];
        square127 <= square[LANE_127];
        lag1_127 <= lag1[LANE_127];
      end
    end
  end

  // sums over n = 2 to 127
  assign sum_uu = total_square - 40'(square0) - 40'(square127);
  assign sum_vv = total_square - 40'(square126) - 40'(square127);
  assign sum_uv = total_lag1 - 40'(lag1_127);
  assign sum_yu = total_lag1 - 40'(lag1_1);
  assign sum_yv = total_lag2;
  assign sum_u = total - 23'(sample0) - 23'(sample127);
  assign sum_v = total - 23'(sample126) - 23'(sample127);
  assign sum_y = total - 23'(sample0) - 23'(sample1);

endmodule
