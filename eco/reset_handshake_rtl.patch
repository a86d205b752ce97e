--- a/rtl/ord_apb_bridge.sv
+++ b/rtl/ord_apb_bridge.sv
@@ -38,6 +38,8 @@
   logic waited;
   logic failed;
   logic start;
+  logic answer;
+  logic answer_error;
 
   // carry each reset into the other domain
   ord_sync2 u_core_reset_sync (
@@ -118,17 +120,16 @@
   );
 
   // answer after two wait states at least, with an error while closed
+  assign answer_error = busy && !apb_pready && waited && (failed || apb_closed);
+  assign answer = answer_error || (busy && !apb_pready && waited && acknowledge_seen == request_toggle);
+
   always_ff @(posedge pclk) begin
     if (!apb_rst_n) begin
       busy <= 1'b0;
       waited <= 1'b0;
       failed <= 1'b0;
-      apb_pready <= 1'b0;
-      apb_pslverr <= 1'b0;
       apb_prdata <= '0;
     end else begin
-      apb_pready <= 1'b0;
-      apb_pslverr <= 1'b0;
       if (apb_pready) begin
         busy <= 1'b0;
       end else if (!busy) begin
@@ -139,16 +140,23 @@
         end
       end else begin
         waited <= 1'b1;
-        if (waited && (failed || apb_closed)) begin
-          apb_pready <= 1'b1;
-          apb_pslverr <= 1'b1;
-          apb_prdata <= '0;
-        end else if (waited && acknowledge_seen == request_toggle) begin
-          apb_pready <= 1'b1;
-          apb_pslverr <= read_error;
-          apb_prdata <= read_data;
-        end
       end
+      if (answer) begin
+        apb_prdata <= answer_error ? '0 : read_data;
+      end
+    end
+  end
+
+  // The answer drops at once on reset, so that no transfer ends while the
+  // bridge is in reset. A requester that holds its access through the reset
+  // is answered with an error after the release.
+  always_ff @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      apb_pready <= 1'b0;
+      apb_pslverr <= 1'b0;
+    end else begin
+      apb_pready <= answer;
+      apb_pslverr <= answer_error || (answer && read_error);
     end
   end
 
--- a/rtl/ord_link.sv
+++ b/rtl/ord_link.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                 lclk,
   input  logic                 link_rst_n,
+  input  logic                 ready_rst_n,
   input  logic                 link_valid,
   input  logic [DescWidth-1:0] link_data,
   output logic                 link_ready,
@@ -76,6 +77,7 @@
   // link port
   ord_link_port #(.SHARE(Share)) u_port (
     .clk(lclk),
+    .ready_rst_n(ready_rst_n),
     .closed(link_closed),
     .link_valid(link_valid),
     .link_data(link_data),
--- a/rtl/ord_link_port.sv
+++ b/rtl/ord_link_port.sv
@@ -7,6 +7,7 @@
   localparam int CountWidth = $clog2(SHARE + 1)
 ) (
   input  logic                  clk,
+  input  logic                  ready_rst_n,
   input  logic                  closed,
 
   input  logic                  link_valid,
@@ -47,9 +48,15 @@
   assign rows_held = fifo_used + 5'(write_valid);
 
   // Count the descriptor taken in this cycle, so that the readies stay
-  // high at full rate while there is room.
-  always_ff @(posedge clk) begin
-    if (closed) begin
+  // high at full rate while there is room. The readies drop at once on
+  // either reset, so the link can't complete a transfer in the edges that
+  // the closure takes to see it.
+  always_ff @(posedge clk or negedge ready_rst_n) begin
+    if (!ready_rst_n) begin
+      link_ready <= 1'b0;
+      link_np_ready <= 1'b0;
+      link_cpl_ready <= 1'b0;
+    end else if (closed) begin
       link_ready <= 1'b0;
       link_np_ready <= 1'b0;
       link_cpl_ready <= 1'b0;
--- a/rtl/ord_port.sv
+++ b/rtl/ord_port.sv
@@ -45,6 +45,8 @@
 
   logic                 link_rst_sync_n;
   logic                 core_rst_sync_n;
+  logic                 either_rst_n;
+  logic                 ready_rst_n;
   logic                 fifo_valid;
   logic [DescWidth-1:0] fifo_data;
   logic                 fifo_pop;
@@ -71,10 +73,25 @@
     .rst_out_n(core_rst_sync_n)
   );
 
+  // Clear the link readies on either reset. This synchronizer asserts at
+  // once on the core reset too, but it reaches only the ready registers,
+  // so no other link side state changes in the middle of a cycle.
+  assign either_rst_n = lrst_n && core_rst_n;
+
+  ord_rst_sync u_ready_rst_sync (
+    .clk(lclk),
+    .rst_in_n(either_rst_n),
+    .test_mode(test_mode),
+    .scan_en(scan_en),
+    .scan_in(1'b1),
+    .rst_out_n(ready_rst_n)
+  );
+
   // link side and crossing
   ord_link #(.WAIT_DEPTH(WAIT_DEPTH)) u_link (
     .lclk(lclk),
     .link_rst_n(link_rst_sync_n),
+    .ready_rst_n(ready_rst_n),
     .link_valid(link_valid),
     .link_data(link_data),
     .link_ready(link_ready),
