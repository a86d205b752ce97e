diff -ru a/model/ord_ref_pkg.sv b/model/ord_ref_pkg.sv
--- a/model/ord_ref_pkg.sv
+++ b/model/ord_ref_pkg.sv
@@ -26,6 +26,7 @@
   localparam bit [11:0] REG_FATAL = 12'h00C;
   localparam bit [11:0] REG_MISS = 12'h010;
   localparam bit [11:0] REG_DESC = 12'h020;
+  localparam bit [11:0] REG_LANE_HOLD = 12'h030;
   localparam bit [11:0] REG_WIN = 12'h100;
   localparam bit [11:0] REG_BUS = 12'h180;
   localparam bit [11:0] REG_SB = 12'h200;
@@ -220,6 +221,7 @@
     bit [7:0] gnt_err;
     bit [7:0] token_err_free;
     bit [7:0] fatal;
+    bit [7:0] lane_hold;
 
     longint taken_total;
     longint delivered_total;
@@ -272,6 +274,7 @@
       gnt_err = 0;
       token_err_free = 0;
       fatal = 0;
+      lane_hold = 0;
     endfunction
 
     function ord_item find(desc_t desc);
@@ -601,7 +604,7 @@
 
     function bit listed(bit [11:0] address);
       if (address[1:0] != 0) return 0;
-      if (address <= REG_DESC + 12'hC) return 1;
+      if (address <= REG_LANE_HOLD) return 1;
       if (address >= REG_WIN && address < REG_WIN + 12'h80) return 1;
       if (address >= REG_BUS && address < REG_BUS + 12'h20) return 1;
       if (address >= REG_SB && address < REG_SB + 12'h80) return 1;
@@ -611,6 +614,7 @@
     function bit [31:0] write_mask(bit [11:0] address);
       if (address == REG_CTRL) return 32'h0000_0077;
       if (address == REG_INJECT) return 32'h0000_0073;
+      if (address == REG_LANE_HOLD) return 32'h0000_00FF;
       if (address >= REG_WIN && address < REG_WIN + 12'h80) begin
         case (address[3:2])
           2'd1: return 32'h8000_0FFF;
@@ -626,6 +630,7 @@
       bit [31:0] value = data & write_mask(address);
       if (!listed(address)) return;
       if (address == REG_CTRL) config_regs.ctrl = value;
+      if (address == REG_LANE_HOLD) lane_hold = value[7:0];
       if (address == REG_INJECT) begin
         inject = value;
         inject_spent = 0;
@@ -670,6 +675,7 @@
       end
       else if (address == REG_FATAL) value = {24'h0, fatal};
       else if (address >= REG_MISS && address < REG_DESC) value = {16'h0, 16'(misses_since_reset[address[3:2]])};
+      else if (address == REG_LANE_HOLD) value = {24'h0, lane_hold};
       else if (address < REG_WIN) value = 32'(taken_since_reset[address[3:2]]);
       else if (address < REG_BUS) value = config_regs.window_word[address[6:4]][address[3:2]];
       else if (address < REG_SB) value = config_regs.bus_word[address[4:2]];
diff -ru a/rtl/ord_posted_queue.sv b/rtl/ord_posted_queue.sv
--- a/rtl/ord_posted_queue.sv
+++ b/rtl/ord_posted_queue.sv
@@ -12,6 +12,7 @@
   output logic                 pop,
   output logic                 sched_req,
   input  logic                 sched_gnt,
+  input  logic                 hold,
   output logic                 sched_valid,
   output logic [DescWidth-1:0] sched_data,
   output logic [2:0]           sched_src,
@@ -133,6 +134,8 @@
   end
 
   // ask while a word is left over after every grant that can still come
+  // A held lane asks for nothing, and the grants of its earlier requests
+  // are still served.
   assign claims = {1'b0, grant} + {1'b0, request_before} + {1'b0, sched_req};
   assign ask = held > {6'd0, claims};
 
@@ -140,7 +143,7 @@
     if (!rst_n) begin
       sched_req <= 1'b0;
     end else begin
-      sched_req <= ask && !stopped && !(grant && parity_b_error);
+      sched_req <= ask && !stopped && !hold && !(grant && parity_b_error);
     end
   end
 
diff -ru a/rtl/ord_regs.sv b/rtl/ord_regs.sv
--- a/rtl/ord_regs.sv
+++ b/rtl/ord_regs.sv
@@ -28,7 +28,8 @@
   input  logic [7:0]   token_err,
   input  logic [255:0] count_out,
   input  logic [383:0] dep_token_out,
-  input  logic [31:0]  dep_valid_out
+  input  logic [31:0]  dep_valid_out,
+  output logic [7:0]   lane_hold
 );
 
   localparam int Windows = 8;
@@ -62,6 +63,7 @@
   logic        hit_window;
   logic        hit_bus;
   logic        hit_board;
+  logic        hit_lane_hold;
   logic        mapped;
   logic        write;
   logic [1:0]  port_field;
@@ -81,8 +83,9 @@
   assign hit_window = aligned && access_address[11:7] == 5'b00010;
   assign hit_bus = aligned && access_address[11:5] == 7'b0001100;
   assign hit_board = aligned && access_address[11:7] == 5'b00100;
+  assign hit_lane_hold = aligned && access_address[11:2] == 10'h00C;
   assign mapped = hit_ctrl || hit_inject || hit_status || hit_fatal || hit_miss || hit_desc
-               || hit_window || hit_bus || hit_board;
+               || hit_window || hit_bus || hit_board || hit_lane_hold;
 
   assign port_field = access_address[3:2];
   assign window_field = access_address[6:4];
@@ -144,6 +147,15 @@
     end
   end
 
+  // write LANE_HOLD
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      lane_hold <= '0;
+    end else if (write && hit_lane_hold) begin
+      lane_hold <= access_data[7:0];
+    end
+  end
+
   // Set events win over a clear in the same cycle, so no event is lost.
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -245,6 +257,9 @@
     if (hit_board) begin
       read_word = {dep_valid_out[board_field], 3'd0, dep_token_out[12*board_field +: 12], 8'd0, count_out[8*board_field +: 8]};
     end
+    if (hit_lane_hold) begin
+      read_word = {24'd0, lane_hold};
+    end
   end
 
   // The answer is kept through a core reset, because the bridge may still
diff -ru a/rtl/sitar_ord.sv b/rtl/sitar_ord.sv
--- a/rtl/sitar_ord.sv
+++ b/rtl/sitar_ord.sv
@@ -88,6 +88,7 @@
   logic [Egresses-1:0]            perr_b;
   logic [Egresses-1:0]            gnt_err;
   logic [Egresses-1:0]            stopped;
+  logic [Egresses-1:0]            lane_hold;
   logic [Egresses-1:0]            token_err;
   logic [383:0]                   dep_token_out;
   logic [31:0]                    dep_valid_out;
@@ -289,6 +290,7 @@
     .pop(pop[0]),
     .sched_req(sched_req[0]),
     .sched_gnt(sched_gnt[0]),
+    .hold(lane_hold[0]),
     .sched_valid(sched_valid[0]),
     .sched_data(sched_data[111:0]),
     .sched_src(sched_src[2:0]),
@@ -312,6 +314,7 @@
     .pop(pop[1]),
     .sched_req(sched_req[1]),
     .sched_gnt(sched_gnt[1]),
+    .hold(lane_hold[1]),
     .sched_valid(sched_valid[1]),
     .sched_data(sched_data[223:112]),
     .sched_src(sched_src[5:3]),
@@ -335,6 +338,7 @@
     .pop(pop[2]),
     .sched_req(sched_req[2]),
     .sched_gnt(sched_gnt[2]),
+    .hold(lane_hold[2]),
     .sched_valid(sched_valid[2]),
     .sched_data(sched_data[335:224]),
     .sched_src(sched_src[8:6]),
@@ -358,6 +362,7 @@
     .pop(pop[3]),
     .sched_req(sched_req[3]),
     .sched_gnt(sched_gnt[3]),
+    .hold(lane_hold[3]),
     .sched_valid(sched_valid[3]),
     .sched_data(sched_data[447:336]),
     .sched_src(sched_src[11:9]),
@@ -381,6 +386,7 @@
     .pop(pop[4]),
     .sched_req(sched_req[4]),
     .sched_gnt(sched_gnt[4]),
+    .hold(lane_hold[4]),
     .sched_valid(sched_valid[4]),
     .sched_data(sched_data[559:448]),
     .sched_src(sched_src[14:12]),
@@ -404,6 +410,7 @@
     .pop(pop[5]),
     .sched_req(sched_req[5]),
     .sched_gnt(sched_gnt[5]),
+    .hold(lane_hold[5]),
     .sched_valid(sched_valid[5]),
     .sched_data(sched_data[671:560]),
     .sched_src(sched_src[17:15]),
@@ -427,6 +434,7 @@
     .pop(pop[6]),
     .sched_req(sched_req[6]),
     .sched_gnt(sched_gnt[6]),
+    .hold(lane_hold[6]),
     .sched_valid(sched_valid[6]),
     .sched_data(sched_data[783:672]),
     .sched_src(sched_src[20:18]),
@@ -450,6 +458,7 @@
     .pop(pop[7]),
     .sched_req(sched_req[7]),
     .sched_gnt(sched_gnt[7]),
+    .hold(lane_hold[7]),
     .sched_valid(sched_valid[7]),
     .sched_data(sched_data[895:784]),
     .sched_src(sched_src[23:21]),
@@ -528,7 +537,8 @@
     .token_err(token_err),
     .count_out(count_out),
     .dep_token_out(dep_token_out),
-    .dep_valid_out(dep_valid_out)
+    .dep_valid_out(dep_valid_out),
+    .lane_hold(lane_hold)
   );
 
 endmodule
