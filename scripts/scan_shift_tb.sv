module wce_scan_shift_tb;

  import scan_shift_setup::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 20.0;
  localparam int PATTERN_LENGTH = MAX_LENGTH + 4;

  logic test_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.*);

  // one shift
  task automatic shift(input logic [CHAINS-1:0] value);
    test_clk = 1'b0;
    scan_in = value;
    #(HALF_PERIOD);
    test_clk = 1'b1;
    #(HALF_PERIOD);
  endtask

  function automatic logic pattern_bit(input int step);
    if (step < 1 || step > 2 * PATTERN_LENGTH) begin
      return 1'b0;
    end
    return (((step - 1) % 4) >= 2) ^ (step > PATTERN_LENGTH);
  endfunction

  initial begin
    logic [CHAINS-1:0] polarity;
    int measured [CHAINS];
    int mismatches [CHAINS];
    int compared [CHAINS];
    int first_mismatch [CHAINS];
    int failures;
    int steps;

    // flush with zeros
    #(HALF_PERIOD);
    repeat (MAX_LENGTH + 8) begin
      shift('0);
    end
    polarity = scan_out;

    // length by a single one
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
    end
    for (int step = 1; step <= MAX_LENGTH + 8; step++) begin
      shift(step == 1 ? '1 : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] == 0 && scan_out[chain] !== polarity[chain]) begin
          measured[chain] = step;
        end
      end
    end

    // 0011 repeated, then its complement
    steps = 2 * PATTERN_LENGTH + MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = 0;
    end
    for (int step = 1; step <= steps; step++) begin
      shift({CHAINS{pattern_bit(step)}});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step - LENGTHS[chain] + 1 > 2 * PATTERN_LENGTH) begin
          continue;
        end
        compared[chain]++;
        if (scan_out[chain] !== (pattern_bit(step - LENGTHS[chain] + 1) ^ polarity[chain])) begin
          mismatches[chain]++;
          if (first_mismatch[chain] == 0) begin
            first_mismatch[chain] = step;
          end
        end
      end
    end

    $display("");
    $display("%-6s %8s %9s %10s %9s %11s %15s", "chain", "report", "measured", "polarity", "compared", "mismatches", "first_mismatch");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%-6d %8d %9d %10s %9d %11d %15d", chain, LENGTHS[chain], measured[chain],
               $isunknown(polarity[chain]) ? "unknown" : (polarity[chain] ? "inverting" : "true"), compared[chain],
               mismatches[chain], first_mismatch[chain]);
      if (measured[chain] != LENGTHS[chain] || mismatches[chain] != 0 || compared[chain] < 2 * PATTERN_LENGTH
          || $isunknown(polarity[chain])) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $display("scan: FAIL (%0d of %0d chains of %s)", failures, CHAINS, LEVEL);
      $error("scan: %0d chains failed", failures);
    end else begin
      $display("scan: PASS (%0d chains of %s, %0d shifts)", CHAINS, LEVEL, 2 * (MAX_LENGTH + 8) + steps);
    end
    $finish;
  end

endmodule
