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

  logic half_bit;
  logic qtr_bit;
  logic qtr_toggle;
  logic qtr_toggle_seen;

  // clock roots
  wce_clock_mux u_smp_mux (
    .func_clk  (clk_smp_in),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_smp)
  );

  wce_clock_mux u_half_mux (
    .func_clk  (half_bit),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_half)
  );

  wce_clock_mux u_qtr_mux (
    .func_clk  (qtr_bit),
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

  // divider
  // Stopped and cleared through its data inputs only, so that no reset
  // shortens a pulse at the memories' clock pins. The qtr bit toggles only
  // where the half bit rises, which keeps the two in step from any state.
  always_ff @(posedge clk_smp) begin
    half_bit <= divider_run & ~half_bit;
    qtr_bit <= divider_run & (qtr_bit ^ ~half_bit);
  end

  // half phase
  // Reset to 1, its value while the divider is stopped, since the first
  // divided edge after a reset comes one clk_smp cycle after the release.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      half_phase <= 1'b1;
    end else begin
      half_phase <= ~(divider_run & ~half_bit);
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
