module wce_extraction #(
  parameter bit PEAK = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        capture,
  input  logic        capture_lane,
  input  logic [15:0] tap_a,
  input  logic [15:0] tap_b,
  input  logic [15:0] expired_a,
  input  logic [15:0] expired_b,
  input  logic [15:0] final_level,
  input  logic        first,
  input  logic        lane_a,
  input  logic        lane_b,
  input  logic [8:0]  position_a,
  input  logic [8:0]  position_b,
  input  logic [15:0] late_a,
  input  logic [15:0] late_b,
  output logic        found10,
  output logic        found90,
  output logic [15:0] edge_time,
  output logic [8:0]  index90,
  output logic [15:0] overshoot
);

  logic signed [19:0] sum;
  logic signed [15:0] base;
  logic signed [16:0] difference;
  logic               rising;
  logic signed [15:0] base_lane_b;
  logic signed [30:0] product;
  logic signed [14:0] scaled;
  logic               scaled_fraction;
  logic signed [17:0] level10;
  logic signed [17:0] level90;
  logic signed [17:0] sample_a;
  logic signed [17:0] sample_b;
  logic               reach10_a;
  logic               reach10_b;
  logic               reach90_a;
  logic               reach90_b;
  logic [8:0]         index10;
  logic               next_found10;
  logic               next_found90;
  logic [8:0]         next_index10;
  logic [8:0]         next_index90;

  // sum of the last 16 delayed samples, and the base at the window start
  assign base_lane_b = 16'((sum + 20'($signed(tap_a)) - 20'($signed(expired_a))) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      base <= '0;
    end else begin
      if (advance) begin
        sum <= sum + 20'($signed(tap_a)) + 20'($signed(tap_b)) - 20'($signed(expired_a)) - 20'($signed(expired_b));
      end
      if (capture) begin
        base <= capture_lane ? base_lane_b : sum[19:4];
      end
    end
  end

  // thresholds, ready three cycles after the base is taken; 58982 is 65536 - 6554, so that
  // (d * 58982) >>> 16 is d - (d * 6554) >>> 16, less one where (d * 6554) has a fraction
  assign product = 31'(difference * 31'sd6554);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      rising <= 1'b0;
      scaled <= '0;
      scaled_fraction <= 1'b0;
      level10 <= '0;
      level90 <= '0;
    end else begin
      difference <= 17'($signed(final_level)) - 17'(base);
      rising <= $signed(final_level) > base;
      scaled <= product[30:16];
      scaled_fraction <= product[15:0] != 16'd0;
      level10 <= 18'(base) + 18'(scaled);
      level90 <= 18'(base) + 18'(difference) - 18'(scaled) - {17'd0, scaled_fraction};
    end
  end

  // first crossings
  assign sample_a = 18'($signed(late_a));
  assign sample_b = 18'($signed(late_b));
  assign reach10_a = rising ? (sample_a >= level10) : (sample_a <= level10);
  assign reach10_b = rising ? (sample_b >= level10) : (sample_b <= level10);
  assign reach90_a = rising ? (sample_a >= level90) : (sample_a <= level90);
  assign reach90_b = rising ? (sample_b >= level90) : (sample_b <= level90);

  always_comb begin
    next_found10 = found10 & ~first;
    next_found90 = found90 & ~first;
    next_index10 = index10;
    next_index90 = index90;
    if (lane_a) begin
      if (!next_found10 && reach10_a) begin
        next_found10 = 1'b1;
        next_index10 = position_a;
      end
      if (next_found10 && !next_found90 && reach90_a) begin
        next_found90 = 1'b1;
        next_index90 = position_a;
      end
    end
    if (lane_b) begin
      if (!next_found10 && reach10_b) begin
        next_found10 = 1'b1;
        next_index10 = position_b;
      end
      if (next_found10 && !next_found90 && reach90_b) begin
        next_found90 = 1'b1;
        next_index90 = position_b;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found10 <= 1'b0;
      found90 <= 1'b0;
      index10 <= '0;
      index90 <= '0;
    end else begin
      found10 <= next_found10;
      found90 <= next_found90;
      index10 <= next_index10;
      index90 <= next_index90;
    end
  end

  assign edge_time = found90 ? {7'd0, index90 - index10} : 16'd0;

  // peak and overshoot, reported for drain voltage and current only
  if (PEAK) begin : g_peak
    logic signed [15:0] peak;
    logic               peak_valid;
    logic signed [15:0] next_peak;
    logic               next_peak_valid;
    logic signed [16:0] excess;

    always_comb begin
      next_peak = peak;
      next_peak_valid = peak_valid & ~first;
      if (lane_a && (!next_peak_valid || (rising ? ($signed(late_a) > next_peak) : ($signed(late_a) < next_peak)))) begin
        next_peak = late_a;
        next_peak_valid = 1'b1;
      end
      if (lane_b && (!next_peak_valid || (rising ? ($signed(late_b) > next_peak) : ($signed(late_b) < next_peak)))) begin
        next_peak = late_b;
        next_peak_valid = 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peak <= '0;
        peak_valid <= 1'b0;
      end else begin
        peak <= next_peak;
        peak_valid <= next_peak_valid;
      end
    end

    assign excess = rising ? (17'(peak) - 17'($signed(final_level))) : (17'($signed(final_level)) - 17'(peak));
    assign overshoot = (excess[16] == excess[15]) ? excess[15:0] : (excess[16] ? 16'h8000 : 16'h7fff);
  end else begin : g_no_peak
    assign overshoot = '0;
  end

endmodule
