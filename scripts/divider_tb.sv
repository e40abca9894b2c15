module wce_divider_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_HALF_PERIOD = 3.125;
  localparam real TEST_HALF_PERIOD = 20.0;
  localparam real MIN_PULSE = 0.4;
  localparam int RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;

  // ports
  logic clk_smp_in = 1'b0;
  logic hclk_in = 1'b0;
  logic test_clk = 1'b1;
  logic test_mode = 1'b0;
  logic rst_smp_n = 1'b0;
  logic hresetn = 1'b1;
  logic scan_en = 1'b0;
  logic clk_smp;
  logic clk_half;
  logic clk_qtr;
  logic hclk;
  logic half_phase;
  logic qtr_phase;
  logic divider_run;
  logic rst_smp_domain_n;
  logic rst_half_domain_n;
  logic rst_qtr_domain_n;
  logic rst_bus_n;
  logic rst_host_n;
  logic rst_fifo_write_n;
  logic acquisition_ready;

  wce_clocks u_clocks (
    .clk_smp_in  (clk_smp_in),
    .hclk_in     (hclk_in),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .divider_run (divider_run),
    .rst_smp_n   (rst_smp_domain_n),
    .rst_half_n  (rst_half_domain_n),
    .rst_qtr_n   (rst_qtr_domain_n),
    .clk_smp     (clk_smp),
    .clk_half    (clk_half),
    .clk_qtr     (clk_qtr),
    .hclk        (hclk),
    .half_phase  (half_phase),
    .qtr_phase   (qtr_phase)
  );

  wce_reset_control u_resets (
    .clk_smp           (clk_smp),
    .clk_half          (clk_half),
    .clk_qtr           (clk_qtr),
    .hclk              (hclk),
    .rst_smp_n         (rst_smp_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .divider_run       (divider_run),
    .rst_smp_domain_n  (rst_smp_domain_n),
    .rst_half_domain_n (rst_half_domain_n),
    .rst_qtr_domain_n  (rst_qtr_domain_n),
    .rst_bus_n         (rst_bus_n),
    .rst_host_n        (rst_host_n),
    .rst_fifo_write_n  (rst_fifo_write_n),
    .acquisition_ready (acquisition_ready)
  );

  always #(SMP_HALF_PERIOD) clk_smp_in = ~clk_smp_in;

  // results
  int errors = 0;
  int smp_rises = 0;
  int half_checked = 0;
  int qtr_checked = 0;
  int half_rises_in_reset = 0;
  int qtr_rises_in_reset = 0;
  real smp_rise_time = -1.0;
  real half_rise_time = -1.0;
  real qtr_rise_time = -1.0;
  real half_fall_time = -1.0;
  real qtr_fall_time = -1.0;
  real half_min_high = 1.0e9;
  real qtr_min_high = 1.0e9;
  real half_min_low = 1.0e9;
  real qtr_min_low = 1.0e9;
  real half_min_low_change = 1.0e9;
  real qtr_min_low_change = 1.0e9;
  real mode_change_time = -1.0;
  int half_last_count = 0;
  int qtr_last_count = 0;
  bit half_steady = 1'b0;
  bit qtr_steady = 1'b0;
  bit stopped = 1'b0;
  string scene = "start";

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns, %s: %s", $realtime, scene, text);
    end
  endfunction

  // A low time that spans a change of test_mode ends on the first rise of
  // the new mode and can be as short as the distance to that rise. It is
  // reported, not judged: the memories limit only the high pulse, and what
  // the registers take on such an edge is overwritten by the shift or the
  // reset that follows.
  function automatic void low_time(input real length, input bit across_change, input string clock, inout real shortest,
                                   inout real shortest_across);
    if (across_change) begin
      if (length < shortest_across) begin
        shortest_across = length;
      end
      return;
    end
    if (length < shortest) begin
      shortest = length;
    end
    if (length < MIN_PULSE) begin
      fail($sformatf("%s low for %0.3f ns", clock, length));
    end
  endfunction

  always @(posedge clk_smp) begin
    smp_rise_time = $realtime;
    smp_rises++;
  end

  // divided rises in func
  // Each check waits 1 ps so that every rise of the same step is recorded
  // whatever order the simulator takes them in.
  always @(posedge clk_half) begin : half_rise
    real now;
    real fall;
    now = $realtime;
    fall = half_fall_time;
    half_rise_time = now;
    #0.001;
    if (fall >= 0.0) begin
      low_time(now - fall, mode_change_time >= fall, "clk_half", half_min_low, half_min_low_change);
    end
    if (!test_mode) begin
      half_checked++;
      if (smp_rise_time != now) begin
        fail($sformatf("clk_half rose without clk_smp (last clk_smp rise %0.3f ns)", smp_rise_time));
      end
      if (stopped) begin
        half_rises_in_reset++;
        fail("clk_half rose while the reset holds the divider");
      end
      if (half_steady && smp_rises - half_last_count != 2) begin
        fail($sformatf("clk_half rose %0d clk_smp rises after the last, 2 expected", smp_rises - half_last_count));
      end
      half_steady = 1'b1;
      half_last_count = smp_rises;
    end
  end

  always @(posedge clk_qtr) begin : qtr_rise
    real now;
    real fall;
    now = $realtime;
    fall = qtr_fall_time;
    qtr_rise_time = now;
    #0.001;
    if (fall >= 0.0) begin
      low_time(now - fall, mode_change_time >= fall, "clk_qtr", qtr_min_low, qtr_min_low_change);
    end
    if (!test_mode) begin
      qtr_checked++;
      if (smp_rise_time != now) begin
        fail($sformatf("clk_qtr rose without clk_smp (last clk_smp rise %0.3f ns)", smp_rise_time));
      end
      if (half_rise_time != now) begin
        fail($sformatf("clk_qtr rose without clk_half (last clk_half rise %0.3f ns)", half_rise_time));
      end
      if (stopped) begin
        qtr_rises_in_reset++;
        fail("clk_qtr rose while the reset holds the divider");
      end
      if (qtr_steady && smp_rises - qtr_last_count != 4) begin
        fail($sformatf("clk_qtr rose %0d clk_smp rises after the last, 4 expected", smp_rises - qtr_last_count));
      end
      qtr_steady = 1'b1;
      qtr_last_count = smp_rises;
    end
  end

  // pulse widths
  always @(negedge clk_half) begin
    half_fall_time = $realtime;
    if ($realtime - half_rise_time < half_min_high) begin
      half_min_high = $realtime - half_rise_time;
    end
    if ($realtime - half_rise_time < MIN_PULSE) begin
      fail($sformatf("clk_half high for %0.3f ns", $realtime - half_rise_time));
    end
  end

  always @(negedge clk_qtr) begin
    qtr_fall_time = $realtime;
    if ($realtime - qtr_rise_time < qtr_min_high) begin
      qtr_min_high = $realtime - qtr_rise_time;
    end
    if ($realtime - qtr_rise_time < MIN_PULSE) begin
      fail($sformatf("clk_qtr high for %0.3f ns", $realtime - qtr_rise_time));
    end
  end

  // waveform excerpt
  bit tracing = 1'b0;
  real traced_time = -1.0;

  always @(clk_smp_in or test_clk or test_mode or scan_en or rst_smp_n or clk_smp or clk_half or clk_qtr) begin : trace
    real now;
    if (tracing && $realtime != traced_time) begin
      now = $realtime;
      traced_time = now;
      #0.001;
      $display("  %10.3f       %b         %b          %b        %b          %b      %0d        %b         %b        %b", now, clk_smp_in,
               test_clk, test_mode, scan_en, rst_smp_n, u_clocks.count, clk_smp, clk_half, clk_qtr);
    end
  end

  task automatic trace_header(input string title);
    $display("");
    $display("%s", title);
    $display("  %10s  %6s  %8s  %9s  %7s  %9s  %5s  %7s  %8s  %7s", "time_ns", "clk_in", "test_clk", "test_mode", "scan_en",
             "rst_smp_n", "count", "clk_smp", "clk_half", "clk_qtr");
  endtask

  // divider at a given count
  task automatic wait_for_count(input int count, input real offset);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_smp_in);
      #(offset);
      cycles++;
      if (cycles > 16) begin
        fail($sformatf("the divider never held count %0d", count));
        return;
      end
    end while (u_clocks.count != 2'(count));
  endtask

  task automatic wait_for_half_rise(input int limit);
    int cycles;
    cycles = 0;
    while (clk_half !== 1'b1) begin
      @(posedge clk_smp_in or posedge clk_half);
      #0.002;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("clk_half did not start within %0d clk_smp cycles", limit));
        return;
      end
    end
  endtask

  // minimum reset from a count
  task automatic reset_from(input int count, input real offset, input bit show);
    scene = $sformatf("reset from count %0d, %0.1f ns after a clk_smp rise", count, offset);
    wait_for_count(count, offset);
    rst_smp_n = 1'b0;
    half_steady = 1'b0;
    qtr_steady = 1'b0;

    // divider stopped
    repeat (3) @(posedge clk_smp_in);
    #0.002;
    stopped = 1'b1;
    half_steady = 1'b0;
    qtr_steady = 1'b0;
    repeat (RESET_CYCLES - 3) @(posedge clk_smp_in);
    #(offset);
    if (show) begin
      trace_header($sformatf("after reset (rst_smp_n held %0d clk_smp cycles from count %0d)", RESET_CYCLES, count));
      tracing = 1'b1;
    end
    rst_smp_n = 1'b1;
    @(posedge clk_smp_in);
    #0.002;
    stopped = 1'b0;
    wait_for_half_rise(24);
    repeat (6) @(posedge clk_smp_in);
    tracing = 1'b0;
    repeat (10) @(posedge clk_smp_in);
  endtask

  // shift, test_clk parked high
  task automatic shift_to(input int count, input real entry_offset, input real exit_offset, input bit show);
    int shifts;
    scene = $sformatf("shift left at count %0d, entered %0.1f ns and left %0.1f ns after a clk_smp rise", count, entry_offset, exit_offset);
    @(posedge clk_smp_in);
    #(entry_offset);
    test_mode = 1'b1;
    mode_change_time = $realtime;
    half_steady = 1'b0;
    qtr_steady = 1'b0;
    #5.0;
    scan_en = 1'b1;
    #5.0;

    // In shift the RTL counter counts the test_clk edges over which the
    // netlist's counter shifts, so their number sets the count at the exit.
    shifts = 4 + int'(2'(2'(count) - u_clocks.count));
    repeat (shifts - 1) begin
      test_clk = 1'b0;
      #(TEST_HALF_PERIOD);
      test_clk = 1'b1;
      #(TEST_HALF_PERIOD);
    end
    if (show) begin
      trace_header($sformatf("after scan shift (left at count %0d)", count));
      tracing = 1'b1;
    end
    test_clk = 1'b0;
    #(TEST_HALF_PERIOD);
    test_clk = 1'b1;
    #(TEST_HALF_PERIOD);
    scan_en = 1'b0;
    @(posedge clk_smp_in);
    #(exit_offset);
    if (u_clocks.count != 2'(count)) begin
      fail($sformatf("shift left the count at %0d", u_clocks.count));
    end
    test_mode = 1'b0;
    mode_change_time = $realtime;
    repeat (6) @(posedge clk_smp_in);
    tracing = 1'b0;
    repeat (10) @(posedge clk_smp_in);
  endtask

  initial begin
    real offsets [6];
    int resets;
    int shifts;
    offsets = '{0.5, 1.8, 3.0, 3.7, 5.2, 7.0};
    resets = 0;
    shifts = 0;

    // first reset from the unknown start
    // It is held twice the minimum. From X, a reset of the minimum length
    // leaves the clear counter of the reset sequence unknown in a four-state
    // simulator, which the reset check reports.
    repeat (2 * RESET_CYCLES) @(posedge clk_smp_in);
    #1.0;
    rst_smp_n = 1'b1;
    half_steady = 1'b0;
    qtr_steady = 1'b0;
    wait_for_half_rise(24);
    repeat (8) @(posedge clk_smp_in);

    // resets from every count
    for (int count = 0; count < 4; count++) begin
      reset_from(count, 1.0, count == 2);
      reset_from(count, 5.0, 1'b0);
      resets += 2;
    end

    // shifts left at every count
    for (int count = 0; count < 4; count++) begin
      for (int index = 0; index < 6; index++) begin
        shift_to(count, offsets[(index + 3) % 6], offsets[index], count == 3 && index == 0);
        shifts++;
      end
    end

    $display("");
    $display("%-34s %10s %10s", "result", "clk_half", "clk_qtr");
    $display("%-34s %10d %10d", "rises checked in func", half_checked, qtr_checked);
    $display("%-34s %10.3f %10.3f", "shortest high pulse (ns)", half_min_high, qtr_min_high);
    $display("%-34s %10.3f %10.3f", "shortest low time (ns)", half_min_low, qtr_min_low);
    $display("%-34s %10.3f %10.3f", "  across a test_mode change (ns)", half_min_low_change, qtr_min_low_change);
    $display("%-34s %10d %10d", "rises while the reset holds", half_rises_in_reset, qtr_rises_in_reset);
    $display("%0d resets, %0d shifts, %0d errors", resets, shifts, errors);
    if (errors > 0 || half_checked == 0 || qtr_checked == 0) begin
      $display("divider: FAIL");
      $error("divider: %0d errors", errors);
    end else begin
      $display("divider: PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("divider: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
