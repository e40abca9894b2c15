module wce_clocks (
  input  logic clk_smp_in,
  input  logic hclk_in,
  input  logic test_clk,
  input  logic test_mode,
  input  logic divider_run,
  input  logic rst_smp_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  output logic clk_smp,
  output logic clk_half,
  output logic clk_qtr,
  output logic hclk,
  output logic half_phase,
  output logic qtr_phase
);

  logic [1:0] count;
  logic       half_enable;
  logic       qtr_enable;
  logic       half_gated;
  logic       qtr_gated;
  logic       qtr_toggle;
  logic       qtr_toggle_seen;

  // divider
  // Stopped and cleared through its data inputs only. The divided clocks are
  // clk_smp behind clock gates, so every divided edge is a clk_smp edge from
  // any count, and no reset can shorten a pulse at a memory clock pin.
  always_ff @(posedge clk_smp) begin
    if (divider_run) begin
      count <= count + 2'd1;
    end else begin
      count <= 2'd0;
    end
  end

  assign half_enable = count[0];
  assign qtr_enable = count[0] & count[1];

  wce_clock_gate u_half_gate (
    .clk       (clk_smp_in),
    .enable    (half_enable),
    .scan_en   (1'b0),
    .gated_clk (half_gated)
  );

  wce_clock_gate u_qtr_gate (
    .clk       (clk_smp_in),
    .enable    (qtr_enable),
    .scan_en   (1'b0),
    .gated_clk (qtr_gated)
  );

  // clock roots
  wce_clock_mux u_smp_mux (
    .func_clk  (clk_smp_in),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_smp)
  );

  wce_clock_mux u_half_mux (
    .func_clk  (half_gated),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_half)
  );

  wce_clock_mux u_qtr_mux (
    .func_clk  (qtr_gated),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_qtr)
  );

  wce_clock_mux u_hclk_mux (
    .func_clk  (hclk_in),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (hclk)
  );

  // half phase, at the leaf latency
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= divider_run & ~count[0];
    end
  end

  // quarter phase
  // Taken from a clk_qtr toggle rather than from the divider, so that the
  // register samples only clk_half and clk_qtr logic and the simulator sees
  // the same edge order as the timed netlist.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      qtr_toggle <= 1'b0;
    end else begin
      qtr_toggle <= ~qtr_toggle;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      qtr_toggle_seen <= 1'b0;
      qtr_phase <= 1'b0;
    end else begin
      qtr_toggle_seen <= qtr_toggle;
      qtr_phase <= qtr_toggle_seen != qtr_toggle;
    end
  end

endmodule
