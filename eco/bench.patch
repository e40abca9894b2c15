--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -16,6 +16,9 @@
   // a packet's slot is complete this long after the next trigger of its position at the latest
   localparam real SLOT_COMPLETE_NS = 4000.0;
 
+  // trig pulses of one position rise at least this many clk_smp cycles apart between acquisition resets
+  localparam int TRIGGER_SPACING = 416;
+
   localparam real DRIVE_NS = 0.2;
   localparam real SAMPLE_NS = 0.4;
   localparam real HCLK_NS = 20.0;
@@ -23,7 +26,7 @@
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
   localparam logic [11:0] STATUS_ADDRESS = 12'h004;
-  localparam logic [31:0] ID_VALUE = 32'h5743_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5743_4502;
 
   localparam int ARM = 0;
   localparam int CORR0 = 1;
@@ -155,6 +158,9 @@
   int  event_number [POSITIONS];
   int  armed_pre [POSITIONS];
   int  armed_lead [POSITIONS];
+  int  pulse_cycles [POSITIONS];
+  int  pulse_rise [POSITIONS];
+  bit  pulse_reset [POSITIONS];
 
   // scoreboard
   logic [255:0] expect_record [POSITIONS][$];
@@ -472,20 +478,43 @@
   task automatic drive_samples();
     logic [55:0] entry;
     int          slot;
-    for (int p = 0; p < POSITIONS; p++)
+    for (int p = 0; p < POSITIONS; p++) begin
       for (int s = 0; s < 8; s++)
         captured[p][s] = -1;
+      pulse_cycles[p] = 0;
+      pulse_rise[p] = -TRIGGER_SPACING;
+      pulse_reset[p] = 1'b1;
+    end
     forever begin
       @(posedge clk_smp);
       smp_edges++;
       #(DRIVE_NS);
 
-      // trig of this cycle belongs to the sample captured 5 edges before its own edge
+      // a trig pulse is two cycles, and its rise belongs to the sample captured 5 edges before its own edge
       for (int p = 0; p < POSITIONS; p++) begin
-        if (acq_checks_on && $isunknown(trig[p]))
+        if (rst_smp_n !== 1'b1)
+          pulse_reset[p] = 1'b1;
+        if (!acq_checks_on)
+          continue;
+        if ($isunknown(trig[p]))
           fail($sformatf("trig[%0d] is unknown", p));
-        if (acq_checks_on && trig[p] === 1'b1)
-          handle_trigger(p, captured[p][(smp_edges - 5) & 7]);
+        if (trig[p] !== 1'b1) begin
+          // the acquisition reset clears trig at once, so it may cut a pulse short
+          if (pulse_cycles[p] == 1 && !pulse_reset[p])
+            fail($sformatf("trig[%0d] high for one cycle only", p));
+          pulse_cycles[p] = 0;
+          continue;
+        end
+        pulse_cycles[p]++;
+        if (pulse_cycles[p] == 3)
+          fail($sformatf("trig[%0d] high for more than two cycles", p));
+        if (pulse_cycles[p] > 1)
+          continue;
+        if (!pulse_reset[p] && smp_edges - pulse_rise[p] < TRIGGER_SPACING)
+          fail($sformatf("trig[%0d] rose again %0d clk_smp cycles after its last rise", p, smp_edges - pulse_rise[p]));
+        pulse_rise[p] = smp_edges;
+        pulse_reset[p] = rst_smp_n !== 1'b1;
+        handle_trigger(p, captured[p][(smp_edges - 5) & 7]);
       end
 
       slot = (smp_edges + 1) & 7;
@@ -1663,6 +1692,10 @@
     int          published;
     int          delivered;
     int          spare;
+    int          rise;
+    logic [3:0]  seen [2];
+    bit          cut_seen;
+    bit          hidden_seen;
 
     load_case("workload");
     apply_config();
@@ -1732,6 +1765,47 @@
         fail($sformatf("position %0d did not trigger after the last acquisition reset", p));
     disarm_positions(4'h7, 4000);
     wait_drained(400.0);
+
+    // A reset whose clear lands on the edge where trig rises must leave no pulse after it. Every
+    // position gets an edge at the same sample of a synthetic stream, and the reset starts in each
+    // of the 8 cycles before the rise.
+    for (int p = 0; p < POSITIONS; p++) begin
+      stop_stream(p);
+      event_count[p] = 0;
+    end
+    build_growing(1'b0);
+    apply_config();
+    arm_positions(4'hF);
+    cut_seen = 1'b0;
+    hidden_seen = 1'b0;
+    for (int offset = 1; offset <= 8; offset++) begin
+      @(posedge clk_smp);
+      #(SAMPLE_NS);
+      start_all(4'hF);
+      rise = smp_edges + 1 + event_index(0, 0) + 6;
+      wait (smp_edges == rise - offset - 1);
+      fork
+        smp_reset_pulse(8);
+        begin
+          wait (smp_edges == rise);
+          #(SAMPLE_NS);
+          seen[0] = trig;
+          @(posedge clk_smp);
+          #(SAMPLE_NS);
+          seen[1] = trig;
+        end
+      join
+      note($sformatf("acquisition reset %0d cycles before a rise: trig %b, then %b", offset, seen[0], seen[1]));
+      cut_seen |= seen[0] == 4'hF && seen[1] == 4'h0;
+      hidden_seen |= seen[0] == 4'h0 && seen[1] == 4'h0;
+      for (int p = 0; p < POSITIONS; p++)
+        stop_stream(p);
+      wait_status_ready();
+      wait_rearmed(4'hF);
+    end
+    if (!cut_seen || !hidden_seen)
+      fail("no acquisition reset cleared trig in the cycle of its rise");
+    disarm_positions(4'hF, 4000);
   endtask
 
   task automatic run_host_reset();
