--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -4,7 +4,7 @@
 
 module xcheck_tb;
 
-  localparam real CORE_PERIOD = 1.0;
+  localparam real CORE_PERIOD = 0.952;
   localparam real APB_PERIOD = 10.0;
   localparam real LINK_PERIOD [4] = '{0.9997, 1.0003, 0.9999, 1.0001};
   localparam int CYCLES_AFTER_RESET = 300;
