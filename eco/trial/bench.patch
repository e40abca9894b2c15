--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -26,7 +26,7 @@
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
   localparam logic [11:0] STATUS_ADDRESS = 12'h004;
-  localparam logic [31:0] ID_VALUE = 32'h5743_4504;
+  localparam logic [31:0] ID_VALUE = 32'h5743_4505;
 
   localparam int ARM = 0;
   localparam int CORR0 = 1;
