diff -ru a/rtl/ord_regs.sv b/rtl/ord_regs.sv
--- a/rtl/ord_regs.sv
+++ b/rtl/ord_regs.sv
@@ -42,6 +42,8 @@
   logic [31:0] status_event;
   logic [3:0]  desc_event;
   logic [3:0]  miss_event;
+  logic [3:0]  miss_upper;
+  logic [3:0]  miss_step;
   logic [15:0] miss_count [Ports];
   logic [31:0] desc_count [Ports];
   logic [31:0] base_low [Windows];
@@ -93,6 +95,11 @@
   assign board_field = access_address[6:2];
   assign write = access && access_write;
 
+  // stop each decode-miss count at 0xFFFF
+  for (genvar port = 0; port < Ports; port++) begin : g_miss_step
+    assign miss_step[port] = miss_event[port] && !(miss_upper[port] && miss_count[port][0]);
+  end
+
   // capture the event pulses near the registers
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -109,6 +116,7 @@
   end
 
   // count descriptors and decode misses per port
+  // A decode-miss count saturates at 0xFFFF, while a descriptor count wraps.
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       for (int port = 0; port < Ports; port++) begin
@@ -117,12 +125,22 @@
       end
     end else begin
       for (int port = 0; port < Ports; port++) begin
-        miss_count[port] <= miss_count[port] + {15'd0, miss_event[port]};
+        miss_count[port] <= miss_count[port] + {15'd0, miss_step[port]};
         desc_count[port] <= desc_count[port] + {31'd0, desc_event[port]};
       end
     end
   end
 
+  // note which counts had their upper fifteen bits set a cycle ago
+  // A count steps by at most one, so with bit 0 set now such a count can
+  // only be 0xFFFF. The flag needs no reset, because a count is 0 in the
+  // cycle after a reset.
+  always_ff @(posedge core_clk) begin
+    for (int port = 0; port < Ports; port++) begin
+      miss_upper[port] <= &miss_count[port][15:1];
+    end
+  end
+
   // write CTRL and INJECT
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
