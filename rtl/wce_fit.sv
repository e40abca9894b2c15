module wce_fit #(
  parameter int FIT_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   slot_avail,
  input  logic [11:0]  slot_index,
  output logic [3:0]   slot_done,
  output logic [3:0]   bank_rd,
  output logic [8:0]   bank_addr,
  input  logic [255:0] bank_rd_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [1:0]   res_position,
  output logic [127:0] res_meas,
  output logic [15:0]  res_a1,
  output logic [15:0]  res_a2,
  output logic [15:0]  res_c,
  output logic [15:0]  res_radius,
  output logic [15:0]  res_freq,
  output logic [15:0]  res_decay,
  output logic [1:0]   res_flags
);

  // slot reads and sample groups
  logic                   group_valid;
  logic                   group_ready;
  logic [FIT_LANES*16-1:0] group_samples;
  logic [6:0]             group_index;
  logic                   group_first;
  logic                   group_last;
  logic                   measure_valid;
  logic                   measure_taken;
  logic [127:0]           measure;
  logic [1:0]             measure_position;

  wce_fit_read #(
    .LANES (FIT_LANES)
  ) u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_avail       (slot_avail),
    .slot_index       (slot_index),
    .slot_done        (slot_done),
    .bank_rd          (bank_rd),
    .bank_addr        (bank_addr),
    .bank_rd_data     (bank_rd_data),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_samples    (group_samples),
    .group_index      (group_index),
    .group_first      (group_first),
    .group_last       (group_last),
    .measure_valid    (measure_valid),
    .measure_taken    (measure_taken),
    .measure          (measure),
    .measure_position (measure_position)
  );

  // product sums
  logic               sums_valid;
  logic               sums_taken;
  logic signed [22:0] sum_u;
  logic signed [22:0] sum_v;
  logic signed [22:0] sum_y;
  logic signed [39:0] sum_uu;
  logic signed [39:0] sum_vv;
  logic signed [39:0] sum_uv;
  logic signed [39:0] sum_yu;
  logic signed [39:0] sum_yv;

  wce_fit_accumulate #(
    .LANES (FIT_LANES)
  ) u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .group_ready   (group_ready),
    .group_samples (group_samples),
    .group_index   (group_index),
    .group_first   (group_first),
    .group_last    (group_last),
    .sums_valid    (sums_valid),
    .sums_taken    (sums_taken),
    .sum_u         (sum_u),
    .sum_v         (sum_v),
    .sum_y         (sum_y),
    .sum_uu        (sum_uu),
    .sum_vv        (sum_vv),
    .sum_uv        (sum_uv),
    .sum_yu        (sum_yu),
    .sum_yv        (sum_yv)
  );

  // normal equations
  logic               solve_ready;
  logic               solve_done;
  logic               solve_taken;
  logic signed [23:0] coefficient1;
  logic signed [24:0] discriminant;
  logic [1:0]         solve_flags;
  logic [15:0]        solve_a1;
  logic [15:0]        solve_a2;
  logic [15:0]        solve_offset;
  logic [127:0]       solve_measure;
  logic [1:0]         solve_position;

  assign sums_taken = sums_valid & measure_valid & solve_ready;
  assign measure_taken = sums_taken;

  wce_fit_solve u_solve (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready        (solve_ready),
    .load         (sums_taken),
    .sum_u        (sum_u),
    .sum_v        (sum_v),
    .sum_y        (sum_y),
    .sum_uu       (sum_uu),
    .sum_vv       (sum_vv),
    .sum_uv       (sum_uv),
    .sum_yu       (sum_yu),
    .sum_yv       (sum_yv),
    .done         (solve_done),
    .taken        (solve_taken),
    .coefficient1 (coefficient1),
    .discriminant (discriminant),
    .flags        (solve_flags),
    .a1           (solve_a1),
    .a2           (solve_a2),
    .offset       (solve_offset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_measure <= 128'd0;
      solve_position <= 2'd0;
    end else if (sums_taken) begin
      solve_measure <= measure;
      solve_position <= measure_position;
    end
  end

  // roots and result
  logic roots_ready;

  assign solve_taken = solve_done & roots_ready;

  wce_fit_roots u_roots (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready        (roots_ready),
    .load         (solve_taken),
    .coefficient1 (coefficient1),
    .discriminant (discriminant),
    .flags        (solve_flags),
    .done         (res_valid),
    .taken        (res_ready),
    .radius       (res_radius),
    .frequency    (res_freq),
    .decay        (res_decay)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_meas <= 128'd0;
      res_position <= 2'd0;
      res_a1 <= 16'd0;
      res_a2 <= 16'd0;
      res_c <= 16'd0;
      res_flags <= 2'd0;
    end else if (solve_taken) begin
      res_meas <= solve_measure;
      res_position <= solve_position;
      res_a1 <= solve_a1;
      res_a2 <= solve_a2;
      res_c <= solve_offset;
      res_flags <= solve_flags;
    end
  end

endmodule
