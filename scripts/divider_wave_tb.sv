module wce_divider_wave_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_HALF_PERIOD = 3.125;
  localparam real HCLK_HALF_PERIOD = 10.0;
  localparam real TEST_HALF_PERIOD = 20.0;

  // ports
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_smp_n = 1'b0;
  logic hresetn = 1'b0;

  // clock roots and divider
  wire root_smp;
  wire root_half;
  wire root_qtr;
  wire [1:0] count;

  wce_top dut (
    .clk_smp   (clk_smp),
    .test_clk  (test_clk),
    .rst_smp_n (rst_smp_n),
    .smp0_data ('0),
    .smp0_valid(1'b0),
    .smp1_data ('0),
    .smp1_valid(1'b0),
    .smp2_data ('0),
    .smp2_valid(1'b0),
    .smp3_data ('0),
    .smp3_valid(1'b0),
    .trig      (),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .res_valid (),
    .res_data  (),
    .res_last  (),
    .res_ready (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  ()
  );

  `include "divider_probes.svh"

  always #(SMP_HALF_PERIOD) clk_smp = ~clk_smp;
  always #(HCLK_HALF_PERIOD) hclk = ~hclk;

  initial begin
    string vcd;
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $fatal(1, "divider_wave: no +vcd=FILE");
    end
    $dumpfile(vcd);
    $dumpvars(1, wce_divider_wave_tb);

    // reset held twice the minimum, as a start from X needs, and released
    // 1 ns after a clk_smp rise
    repeat (16) @(posedge clk_smp);
    #1.0;
    $display("reset release at %0.3f ns", $realtime);
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
    repeat (24) @(posedge clk_smp);

    // shift entered and left with test_clk parked high, left while clk_smp is high
    #1.8;
    test_mode = 1'b1;
    #5.0;
    scan_en = 1'b1;
    #5.0;
    repeat (6) begin
      test_clk = 1'b0;
      #(TEST_HALF_PERIOD);
      test_clk = 1'b1;
      #(TEST_HALF_PERIOD);
    end
    scan_en = 1'b0;
    @(posedge clk_smp);
    #0.5;
    $display("shift exit at %0.3f ns", $realtime);
    test_mode = 1'b0;
    repeat (24) @(posedge clk_smp);
    $finish;
  end

endmodule
