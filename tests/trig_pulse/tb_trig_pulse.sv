`timescale 1ns / 1ps

module tb_trig_pulse;

  localparam real PERIOD_NS = 6.25;
  localparam int RANDOM_CYCLES = 20000;

  logic             clk;
  logic             rst_n;
  logic [3:0][47:0] smp_data_in;
  logic [3:0]       smp_valid_in;
  logic [3:0][47:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0]       trig_in;
  logic [3:0]       trig;

  wce_west_ports dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data_in(smp_data_in),
    .smp_valid_in(smp_valid_in),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .trig_in(trig_in),
    .trig(trig)
  );

  int errors;
  int checks;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  task automatic reset_block();
    trig_in = '0;
    smp_valid_in = '0;
    smp_data_in = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // drive the decision pattern on one position, one bit a clk_smp cycle
  // starting after the next edge, and record trig after each edge
  task automatic run_pattern(input int position, input string pattern, output string seen);
    seen = "";
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < pattern.len() + 4; cycle++) begin
      trig_in[position] = (cycle < pattern.len()) && (pattern[cycle] == "1");
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      seen = {seen, trig[position] ? "1" : "0"};
      for (int other = 0; other < 4; other++) begin
        if (other != position && trig[other]) begin
          fail($sformatf("trig[%0d] high while only position %0d decided", other, position));
        end
      end
    end
    trig_in[position] = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // high runs of a recorded trig, as lengths and low gaps between them
  function automatic string runs_of(input string seen);
    string text;
    int run;
    int gap;
    bit started;
    text = "";
    run = 0;
    gap = 0;
    started = 0;
    for (int cycle = 0; cycle <= seen.len(); cycle++) begin
      if (cycle < seen.len() && seen[cycle] == "1") begin
        if (run == 0 && started) text = {text, $sformatf(" low %0d ", gap)};
        run++;
        gap = 0;
      end else begin
        if (run > 0) begin
          text = {text, $sformatf("high %0d", run)};
          started = 1;
        end
        run = 0;
        if (started) gap++;
      end
    end
    return text;
  endfunction

  // one decision, then a second one after each spacing the specification names
  task automatic check_spacing(input int position, input int spacing, input string expected);
    string pattern;
    string seen;
    string found;
    string label;
    pattern = "1";
    for (int cycle = 1; cycle < spacing; cycle++) pattern = {pattern, "0"};
    if (spacing > 0) pattern = {pattern, "1"};
    run_pattern(position, pattern, seen);
    found = runs_of(seen);
    checks++;
    label = spacing == 0 ? "one decision" : $sformatf("decisions %0d cycles apart", spacing);
    if (found != expected) begin
      fail($sformatf("trig[%0d], %s: %s, expected %s (trace %s)", position, label, found, expected, seen));
    end else begin
      $display("trig[%0d], %s: %s", position, label, found);
    end
  endtask

  // the first decision's pulse rises in the cycle after the edge that takes it
  task automatic check_latency(input int position);
    string seen;
    run_pattern(position, "1", seen);
    checks++;
    if (seen.substr(0, 3) != "1100") begin
      fail($sformatf("trig[%0d] after one decision: %s, expected 1100", position, seen));
    end
  endtask

  // an acquisition reset in cycle 1 or 2 of the pulse clears trig at once and
  // leaves no high cycle after it
  task automatic check_reset(input int position, input int cycle_of_pulse);
    @(posedge clk);
    #(PERIOD_NS / 4.0) trig_in[position] = 1'b1;
    @(posedge clk);
    #(PERIOD_NS / 4.0) trig_in[position] = 1'b0;
    if (cycle_of_pulse == 2) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
    end
    checks++;
    if (!trig[position]) fail($sformatf("trig[%0d] low in cycle %0d of its pulse", position, cycle_of_pulse));
    #(PERIOD_NS / 8.0) rst_n = 1'b0;
    #0.1;
    if (trig[position]) fail($sformatf("trig[%0d] still high after the reset asserted in cycle %0d", position, cycle_of_pulse));
    @(posedge clk);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    repeat (4) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      if (trig[position]) fail($sformatf("trig[%0d] high after a reset in cycle %0d of its pulse", position, cycle_of_pulse));
    end
  endtask

  // random decisions on every position against the rule: trig after edge k is
  // the OR of the decisions taken at edges k and k-1; samples pass one register
  task automatic check_random();
    logic [3:0]       decided [2];
    logic [3:0][47:0] data_taken;
    logic [3:0]       valid_taken;
    logic [3:0]       expected;
    decided[0] = '0;
    decided[1] = '0;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      for (int position = 0; position < 4; position++) begin
        trig_in[position] = ($urandom_range(0, 99) < 15);
        smp_data_in[position] = {$urandom(), $urandom()};
      end
      smp_valid_in = 4'($urandom());
      data_taken = smp_data_in;
      valid_taken = smp_valid_in;
      decided[1] = decided[0];
      decided[0] = trig_in;
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      expected = decided[0] | decided[1];
      checks++;
      if (trig !== expected) fail($sformatf("random cycle %0d: trig %b, expected %b", cycle, trig, expected));
      if (smp_data !== data_taken || smp_valid !== valid_taken) fail($sformatf("random cycle %0d: samples not passed through one register", cycle));
    end
    trig_in = '0;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    checks = 0;
    reset_block();

    for (int position = 0; position < 4; position++) begin
      check_latency(position);
      check_spacing(position, 0, "high 2");
      check_spacing(position, 1, "high 3");
      check_spacing(position, 2, "high 4");
      check_spacing(position, 3, "high 2 low 1 high 2");
      check_spacing(position, 4, "high 2 low 2 high 2");
      check_spacing(position, 5, "high 2 low 3 high 2");
    end

    for (int position = 0; position < 4; position++) begin
      check_reset(position, 1);
      check_reset(position, 2);
    end

    check_random();

    if (errors == 0) begin
      $display("trig_pulse: PASS (%0d checks)", checks);
    end else begin
      $display("trig_pulse: FAIL (%0d errors in %0d checks)", errors, checks);
      $error("trig_pulse failed");
    end
    $finish;
  end

endmodule
