--- a/rtl/wce_regs.sv
+++ b/rtl/wce_regs.sv
@@ -41,7 +41,7 @@
   localparam logic [3:0] INDEX_FINAL0 = 4'd7;
   localparam logic [3:0] INDEX_FINAL1 = 4'd8;
   localparam logic [3:0] INDEX_RING_ADDR = 4'd9;
-  localparam logic [31:0] ID = 32'h5743_4501;
+  localparam logic [31:0] ID = 32'h5743_4502;
 
   logic [3:0]      busy;
   logic [3:0][3:0] count_gray;
--- a/rtl/wce_west_ports.sv
+++ b/rtl/wce_west_ports.sv
@@ -9,15 +9,21 @@
   output logic [3:0]       trig
 );
 
+  logic [3:0] trig_delayed;
+
+  // trig stays high for two cycles, since the front end takes it on a
+  // clock of half the sample rate
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       smp_data <= '0;
       smp_valid <= '0;
+      trig_delayed <= '0;
       trig <= '0;
     end else begin
       smp_data <= smp_data_in;
       smp_valid <= smp_valid_in;
-      trig <= trig_in;
+      trig_delayed <= trig_in;
+      trig <= trig_in | trig_delayed;
     end
   end
 
