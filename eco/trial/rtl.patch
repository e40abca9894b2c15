--- a/rtl/wce_regs.sv
+++ b/rtl/wce_regs.sv
@@ -42,7 +42,7 @@
   localparam logic [3:0] INDEX_FINAL1 = 4'd8;
   localparam logic [3:0] INDEX_RING_ADDR = 4'd9;
   localparam logic [23:0] ID_UPPER = 24'h574345;
-  localparam logic [7:0] REVISION = 8'h04;
+  localparam logic [7:0] REVISION = 8'h05;
 
   logic [7:0]      revision;
   logic [3:0]      busy;
