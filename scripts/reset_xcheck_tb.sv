module wce_reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_HALF_PERIOD = 3.125;
  localparam real HCLK_HALF_PERIOD = 10.0;
  localparam int HCLK_CHECKED = 300;
  localparam int OUTPUTS = 6;

  // ports
  logic        clk_smp = 1'b0;
  logic        test_clk = 1'b1;
  logic        rst_smp_n = 1'b0;
  logic [47:0] smp0_data = '0;
  logic        smp0_valid = 1'b0;
  logic [47:0] smp1_data = '0;
  logic        smp1_valid = 1'b0;
  logic [47:0] smp2_data = '0;
  logic        smp2_valid = 1'b0;
  logic [47:0] smp3_data = '0;
  logic        smp3_valid = 1'b0;
  logic [3:0]  trig;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  wce_top dut (.*);

  always #(SMP_HALF_PERIOD) clk_smp = ~clk_smp;
  always #(HCLK_HALF_PERIOD) hclk = ~hclk;

  // one slave on the bus
  assign hready = hreadyout !== 1'b0;

  // STATUS read
  task automatic read_status(output logic [31:0] data, output logic response, output bit done);
    done = 1'b0;
    data = 'x;
    response = 1'bx;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = 12'h004;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    for (int cycles = 0; cycles < 16 && !done; cycles++) begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        data = hrdata;
        response = hresp;
        done = 1'b1;
      end
    end
  endtask

  // unknown control outputs
  string names [OUTPUTS] = '{"trig", "hreadyout", "hresp", "res_valid", "res_last", "scan_out"};
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int samples = 0;
  int records = 0;
  int triggers = 0;
  bit checking = 1'b0;

  function automatic void sample();
    bit flags [OUTPUTS];
    flags[0] = $isunknown(trig);
    flags[1] = $isunknown(hreadyout);
    flags[2] = $isunknown(hresp);
    flags[3] = $isunknown(res_valid);
    flags[4] = $isunknown(res_last);
    flags[5] = $isunknown(scan_out);
    samples++;
    if (res_valid === 1'b1) begin
      records++;
    end
    if (trig !== 4'd0) begin
      triggers++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (flags[index]) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endfunction

  always @(negedge clk_smp) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample();
    end
  end

  function automatic string level(input logic value);
    return $isunknown(value) ? "x" : (value ? "1" : "0");
  endfunction

  initial begin
    int smp_cycles;
    int host_cycles;
    int failures;
    int items;
    logic [31:0] status;
    logic response;
    bit done;
    bit status_in_reset;
    logic [31:0] reset_status;
    logic reset_response;
    logic reset_smp_n;
    bit reset_done;
    smp_cycles = 8;
    host_cycles = 4;
    failures = 0;
    items = OUTPUTS + 2;
    void'($value$plusargs("smp_reset_cycles=%d", smp_cycles));
    void'($value$plusargs("host_reset_cycles=%d", host_cycles));
    status_in_reset = $test$plusargs("status_in_reset");
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end

    // both resets from the start
    fork
      begin
        repeat (smp_cycles) @(posedge clk_smp);
        #1.0;
        rst_smp_n = 1'b1;
      end
      begin
        repeat (host_cycles) @(posedge hclk);
        #2.0;
        hresetn = 1'b1;

        // STATUS while rst_smp_n is still low
        if (status_in_reset) begin
          read_status(reset_status, reset_response, reset_done);
          reset_smp_n = rst_smp_n;
        end
      end
    join
    $display("resets released at %0.3f ns: rst_smp_n after %0d clk_smp cycles, hresetn after %0d hclk cycles", $realtime,
             smp_cycles, host_cycles);

    // The acquisition side is still in reset and nothing is armed, so every
    // bit reads 0, the ready bit included.
    if (status_in_reset) begin
      items++;
      if (!reset_done || reset_response !== 1'b0 || reset_smp_n !== 1'b0 || reset_status !== 32'd0) begin
        failures++;
      end
      $display("STATUS read during the acquisition reset: %s, data 0x%08h, response %b, rst_smp_n %b (0x00000000 with rst_smp_n 0 expected)",
               reset_done ? "done" : "no ready", reset_status, reset_response, reset_smp_n);
    end

    checking = 1'b1;
    repeat (HCLK_CHECKED) @(posedge hclk);
    read_status(status, response, done);
    checking = 1'b0;

    $display("");
    $display("%-10s %8s %8s %14s", "output", "samples", "unknown", "first_ns");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-10s %8d %8d %14.3f", names[index], samples, unknown[index], first_unknown[index]);
      if (unknown[index] > 0) begin
        failures++;
      end
    end

    if (!done || $isunknown(status) || response !== 1'b0 || status[0] !== 1'b1) begin
      failures++;
    end
    $display("STATUS read %0d hclk cycles after the release: %s, data 0x%08h, response %b, bit 0 %b (1 expected)",
             HCLK_CHECKED, done ? "done" : "no ready", status, response, status[0]);

    // nothing is armed, so no record and no trigger
    if (records > 0 || triggers > 0) begin
      failures++;
    end
    $display("samples with res_valid high: %0d, with a trigger high: %0d (0 expected)", records, triggers);

`ifndef GATE_LEVEL
    // reset and clock nets inside, for the cause of a failure
    $display("");
    $display("at the end: divider_run %s, clk_half %s, clk_qtr %s, rst_smp_domain_n %s, rst_half_domain_n %s, rst_qtr_domain_n %s",
             level(dut.divider_run), level(dut.clk_half), level(dut.clk_qtr), level(dut.rst_smp_domain_n),
             level(dut.rst_half_domain_n), level(dut.rst_qtr_domain_n));
    $display("            rst_host_n %s, rst_fifo_write_n %s, acquisition_ready %s", level(dut.rst_host_n),
             level(dut.rst_fifo_write_n), level(dut.acquisition_ready));
`endif

    if (samples == 0 || failures > 0) begin
      $display("reset: FAIL (%0d of %0d items: unknown outputs, the STATUS reads, records and triggers)", failures, items);
      $error("reset: %0d faults", failures);
    end else begin
      $display("reset: PASS (%0d samples over %0d hclk cycles)", samples, HCLK_CHECKED);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("reset: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
