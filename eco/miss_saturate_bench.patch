diff -ru a/model/ord_ref_pkg.sv b/model/ord_ref_pkg.sv
--- a/model/ord_ref_pkg.sv
+++ b/model/ord_ref_pkg.sv
@@ -6,6 +6,7 @@
   localparam int LANES = 8;
   localparam int WINDOWS = 8;
   localparam int TOKEN_SPAN = 4096;
+  localparam int MISS_COUNT_TOP = 16'hFFFF;
 
   // Cycles an older released entry may wait behind a younger one of its class
   // once its last posted write has left, for the scoreboard and release stages.
@@ -644,6 +645,13 @@
       if (address >= REG_BUS && address < REG_BUS + 12'h20) config_regs.bus_word[address[4:2]] = value;
     endfunction
 
+    // The register saturates, while the count kept here does not, so that it
+    // still follows the misses sent past the top.
+    function bit [15:0] miss_count_read(int port);
+      if (misses_since_reset[port] >= MISS_COUNT_TOP) return 16'(MISS_COUNT_TOP);
+      return 16'(misses_since_reset[port]);
+    endfunction
+
     function void scoreboard_word(int port, int lane, output bit [31:0] value, output bit [31:0] compare);
       int pending = 0;
       value = 0;
@@ -674,7 +682,7 @@
         compare[31:24] = ~token_err_free;
       end
       else if (address == REG_FATAL) value = {24'h0, fatal};
-      else if (address >= REG_MISS && address < REG_DESC) value = {16'h0, 16'(misses_since_reset[address[3:2]])};
+      else if (address >= REG_MISS && address < REG_DESC) value = {16'h0, miss_count_read(int'(address[3:2]))};
       else if (address == REG_LANE_HOLD) value = {24'h0, lane_hold};
       else if (address < REG_WIN) value = 32'(taken_since_reset[address[3:2]]);
       else if (address < REG_BUS) value = config_regs.window_word[address[6:4]][address[3:2]];
diff -ru a/tb/sitar_ord_tb.sv b/tb/sitar_ord_tb.sv
--- a/tb/sitar_ord_tb.sv
+++ b/tb/sitar_ord_tb.sv
@@ -264,6 +264,9 @@
   longint sched_count = 0;
   longint fab_count = 0;
   longint fab_kind_count [PORTS][2];
+  longint miss_top_cycle [PORTS][2];
+  bit pause_below_top [PORTS];
+  ord_item miss_below_top [PORTS];
 
   // APB side state
   bit apb_abort = 0;
@@ -342,6 +345,14 @@
     if (taken) begin
       check(model.link_take(n, data, core_cycle));
       taken_kind[n][kind_of(data)]++;
+      if (model.misses_since_reset[n] == MISS_COUNT_TOP || model.misses_since_reset[n] == MISS_COUNT_TOP + 1)
+        miss_top_cycle[n][model.misses_since_reset[n] - MISS_COUNT_TOP] = core_cycle;
+
+      // Hold a pausing link after the miss that reaches 0xFFFE
+      if (pause_below_top[n] && model.misses_since_reset[n] == MISS_COUNT_TOP - 1) begin
+        miss_below_top[n] = model.find(data);
+        link_hold[n] = 1;
+      end
       if (presented_index[n] >= 0 && presented_index[n] < link_queue[n].size() && link_queue[n][presented_index[n]] == data)
         link_queue[n].delete(presented_index[n]);
       if (first_take_pending[n]) begin
@@ -2060,16 +2071,41 @@
     wait_quiet(3000);
     reg_check_status("after counted misses", 0);
     counter_wrap();
+    miss_saturate_resets();
+  endtask
+
+  // Misses on every link with nothing routed. Link 0 sends posted writes, which all go to
+  // the DEFAULT lane, and links 1 to 3 send requests and completions, each on its own
+  // fabric bus, so all four miss in nearly every cycle.
+  task automatic miss_traffic();
+    set_lanes(GRANT_FULL);
+    set_readies(READY_ON);
+    for (int n = 0; n < PORTS; n++) begin
+      traffic[n].uniform();
+      traffic[n].miss_pct = 100;
+      traffic[n].gaps = 0;
+      traffic[n].posted_pct = (n == 0) ? 100 : 0;
+      traffic[n].request_pct = (n == 0) ? 0 : 50;
+      present_style[n] = (n == 0) ? STYLE_WAIT : STYLE_AWARE;
+    end
+  endtask
+
+  task automatic reg_check_misses(string what);
+    ord_apb_request last;
+    for (int n = 0; n < PORTS; n++) last = apb_post(APB_CHECK, 0, REG_MISS + 12'(4 * n), 0, what);
+    apb_wait(last);
   endtask
 
-  // Drive every MISS_COUNT past its 16 bits with nothing routed. Link 0 sends posted
-  // writes, which all go to the DEFAULT lane, and links 1 to 3 send requests and
-  // completions, each on its own fabric bus, so all four miss in nearly every cycle.
+  // Drive every MISS_COUNT to 0xFFFF and past it. Links 1 and 2 stop after the miss that
+  // reaches 0xFFFE until it has left the station, while links 0 and 3 go on in every cycle.
   task automatic counter_wrap();
     int target = 65536 + 64;
     int limit = 100000;
     int cycles = 0;
     bit [31:0] data;
+    bit in_a_row = 0;
+    bit spaced = 0;
+    bit [3:0] pausing = 4'b0110;
     ord_apb_request last;
     last = apb_post(APB_WRITE, 1, REG_CTRL, 32'h0000_0050);
     for (int w = 0; w < WINDOWS; w++) begin
@@ -2078,22 +2114,24 @@
     end
     apb_wait(last);
     wait_cycles(8);
-    set_lanes(GRANT_FULL);
-    set_readies(READY_ON);
-    for (int n = 0; n < PORTS; n++) begin
-      traffic[n].uniform();
-      traffic[n].miss_pct = 100;
-      traffic[n].gaps = 0;
-      traffic[n].posted_pct = (n == 0) ? 100 : 0;
-      traffic[n].request_pct = (n == 0) ? 0 : 50;
-      present_style[n] = (n == 0) ? STYLE_WAIT : STYLE_AWARE;
-    end
+    miss_traffic();
+    for (int n = 0; n < PORTS; n++) pause_below_top[n] = pausing[n];
     $display("%0.3f ns   misses on every link until each count passes %0d", $realtime, target);
     while (cycles < limit && (model.misses_since_reset[0] < target || model.misses_since_reset[1] < target ||
                               model.misses_since_reset[2] < target || model.misses_since_reset[3] < target)) begin
-      wait_cycles(256);
-      cycles += 256;
+      wait_cycles(1);
+      cycles++;
+
+      // Release a held link two core cycles after its miss at 0xFFFE has left
+      for (int n = 0; n < PORTS; n++) begin
+        if (link_hold[n] && miss_below_top[n] != null && miss_below_top[n].seen && core_cycle >= miss_below_top[n].seen_cycle + 2) begin
+          $display("%0.3f ns   link %0d goes on after its miss at 0xFFFE left in core cycle %0d", $realtime, n,
+                   miss_below_top[n].seen_cycle);
+          link_hold[n] = 0;
+        end
+      end
     end
+    for (int n = 0; n < PORTS; n++) pause_below_top[n] = 0;
     stop_traffic();
     for (int n = 0; n < PORTS; n++) present_style[n] = STYLE_WAIT;
     wait_quiet(3000);
@@ -2101,10 +2139,106 @@
       reg_read(REG_MISS + 12'(4 * n), data);
       $display("%0.3f ns   MISS_COUNT %0d reads %0d after %0d misses, DESC_COUNT %0d counts %0d", $realtime, n, data,
                model.misses_since_reset[n], n, model.taken_since_reset[n]);
-      if (model.misses_since_reset[n] < 65536 || data != 32'(16'(model.misses_since_reset[n])))
-        fail($sformatf("miss_wrap: MISS_COUNT %0d reads %0d after %0d misses", n, data, model.misses_since_reset[n]));
+      if (model.misses_since_reset[n] <= MISS_COUNT_TOP || data != MISS_COUNT_TOP)
+        fail($sformatf("miss_saturate: MISS_COUNT %0d reads %0d after %0d misses", n, data, model.misses_since_reset[n]));
+      $display("%0.3f ns   link %0d took the misses that reach 0xFFFF and find it in core cycles %0d and %0d", $realtime, n,
+               miss_top_cycle[n][0], miss_top_cycle[n][1]);
+      if (!pausing[n]) begin
+        if (miss_top_cycle[n][1] - miss_top_cycle[n][0] == 1) in_a_row = 1;
+      end else if (miss_below_top[n] != null && miss_below_top[n].seen) begin
+        $display("%0.3f ns   link %0d took the miss that reaches 0xFFFF %0d core cycles after the one that reaches 0xFFFE left",
+                 $realtime, n, miss_top_cycle[n][0] - miss_below_top[n].seen_cycle);
+        if (miss_top_cycle[n][0] >= miss_below_top[n].seen_cycle + 2) spaced = 1;
+      end
     end
-    reg_check_status("after the miss counts wrapped", 0);
+
+    // A count that still looks one cycle back passes the top with two misses in a row, and
+    // one that ignores bit 0 stops at 0xFFFE when its next miss comes later
+    if (!in_a_row) fail("bench: no link took the misses that reach 0xFFFF and find it in two cycles in a row");
+    if (!spaced) fail("bench: no link took the miss that reaches 0xFFFF two or more core cycles after the one that reaches 0xFFFE left");
+    reg_check_status("after the miss counts saturated", 0);
+  endtask
+
+  // Read an address in the first pclk cycle after a reset ends, as access_at_release does
+  task automatic read_at_release(bit [11:0] address, output ord_apb_request request);
+    @(posedge pclk);
+    #(apb_period - 1.0);
+    request = apb_post(APB_RAW, 0, address, 0);
+    #(2.0);
+  endtask
+
+  task automatic miss_first_read_done(ord_apb_request request, string reset_name, bit error_allowed);
+    bit [31:0] value;
+    bit [31:0] compare;
+    apb_wait(request);
+    $display("%0.3f ns   read of %h in the first pclk cycle after the %s: apb_pslverr %b, read data %h",
+             $realtime, request.address, reset_name, request.error, request.rdata);
+    model.expected_read(request.address, value, compare);
+    if (request.aborted) fail($sformatf("miss_saturate_reset: the read of %h after the %s was aborted", request.address, reset_name));
+    else if (request.error && !error_allowed)
+      fail($sformatf("miss_saturate_reset: the read of %h after the %s answered with apb_pslverr", request.address, reset_name));
+    else if (!request.error && request.rdata != value)
+      fail($sformatf("miss_saturate_reset: %h reads %h in the first pclk cycle after the %s, expected %h",
+                     request.address, request.rdata, reset_name, value));
+  endtask
+
+  // Saturated counts through each reset alone. A saturated count reads 0xFFFF whatever is
+  // still inside, so it can be read in mid-traffic.
+  task automatic miss_saturate_resets();
+    ord_apb_request request;
+    int sent [PORTS];
+
+    // Misses that find 0xFFFF leave it there
+    miss_traffic();
+    wait_cycles(300);
+    reg_check_misses("with misses arriving at 0xFFFF");
+
+    // An APB reset keeps the counts
+    @(posedge pclk);
+    apb_reset_start();
+    repeat (16) @(posedge pclk);
+    read_at_release(REG_MISS + 12'h8, request);
+    apb_reset_end();
+    miss_first_read_done(request, "APB reset", 1);
+    reg_check_misses("after the APB reset");
+
+    // A link reset keeps the counts, its own port's too
+    for (int n = 0; n < PORTS; n++) begin
+      wait_cycles(30 + random.below(30));
+      link_reset_start(n, 0, 0);
+      wait_link_cycles(n, 20 + random.below(8));
+      read_at_release(REG_MISS + 12'(4 * n), request);
+      link_reset_end(n);
+      miss_first_read_done(request, $sformatf("link %0d reset", n), 0);
+    end
+    reg_check_misses("after the link resets");
+    stop_traffic();
+    for (int n = 0; n < PORTS; n++) present_style[n] = STYLE_WAIT;
+    wait_quiet(4000, 1);
+    reg_check_status("after the resets with saturated miss counts", 0);
+
+    // A core reset clears them. Traffic has stopped, because the counts are defined only
+    // once it settles, and the reads start after the release, because the bridge keeps
+    // its last read data through a core reset.
+    core_reset_start();
+    repeat (17) @(posedge pclk);
+    read_at_release(REG_MISS + 12'h4, request);
+    core_reset_end();
+    miss_first_read_done(request, "core reset", 1);
+    reg_check_misses("as soon as the bridge answers after the core reset");
+
+    // Each port counts from 0 again, port N with 2N+3 misses
+    for (int n = 0; n < PORTS; n++) begin
+      sent[n] = 2 * n + 3;
+      for (int i = 0; i < sent[n]; i++) send(n, stimulus.make(n, KIND_POSTED, 0, 0, 1));
+    end
+    wait_quiet(2000);
+    for (int n = 0; n < PORTS; n++) begin
+      if (model.misses_since_reset[n] != sent[n])
+        fail($sformatf("bench: link %0d took %0d misses after the core reset, %0d sent", n, model.misses_since_reset[n], sent[n]));
+    end
+    reg_check_status("after misses counted from 0 again", 0);
+    $display("%0.3f ns   saturated miss counts kept by the APB and link resets, cleared by the core reset", $realtime);
   endtask
 
   // Lane hold
@@ -2566,7 +2700,13 @@
       resume_due[e] = 0;
       resume_cycle[e] = 0;
     end
-    for (int n = 0; n < PORTS; n++) port_out[n] = 0;
+    for (int n = 0; n < PORTS; n++) begin
+      port_out[n] = 0;
+      miss_top_cycle[n][0] = 0;
+      miss_top_cycle[n][1] = 0;
+      pause_below_top[n] = 0;
+      miss_below_top[n] = null;
+    end
     $display("%0.3f ns   test %s seed %0d core period %0.4f ns", $realtime, test_name, seed, core_period);
 
     setup_done = 1;
diff -ru a/tb/unit/ord_apb_tb.sv b/tb/unit/ord_apb_tb.sv
--- a/tb/unit/ord_apb_tb.sv
+++ b/tb/unit/ord_apb_tb.sv
@@ -43,6 +43,7 @@
   logic [255:0] count_out;
   logic [383:0] dep_token_out;
   logic [31:0]  dep_valid_out;
+  logic [7:0]   lane_hold;
 
   ord_rst_sync u_core_rst_sync (
     .clk(core_clk),
@@ -109,7 +110,8 @@
     .token_err(token_err),
     .count_out(count_out),
     .dep_token_out(dep_token_out),
-    .dep_valid_out(dep_valid_out)
+    .dep_valid_out(dep_valid_out),
+    .lane_hold(lane_hold)
   );
 
   // bench state
@@ -173,7 +175,7 @@
 
   function automatic bit is_mapped(logic [11:0] address);
     if (address[1:0] != 2'd0) return 1'b0;
-    return address < 12'h030 || (address >= 12'h100 && address < 12'h1A0) || (address >= 12'h200 && address < 12'h280);
+    return address <= 12'h030 || (address >= 12'h100 && address < 12'h1A0) || (address >= 12'h200 && address < 12'h280);
   endfunction
 
   // check every core access against the transfer in flight
@@ -296,6 +298,7 @@
   function automatic logic [31:0] mask_of(logic [11:0] address);
     if (address == 12'h000) return 32'h0000_0077;
     if (address == 12'h004) return 32'h0000_0073;
+    if (address == 12'h030) return 32'h0000_00FF;
     if (address >= 12'h100 && address < 12'h180) begin
       case (address[3:2])
         2'd0: return 32'hFFFF_FFFF;
@@ -390,11 +393,20 @@
     logic [31:0] rdata;
     bit error;
     bit done;
+    logic [31:0] hold_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_5AA5, 32'hA5A5_A55A};
     $display("test registers");
     write_all_config(32'h0);
     read_all_config();
     check(station == shadow[12'h000][2:0], "station output");
     check(inject_egress == shadow[12'h004][6:4], "inject egress output");
+
+    // LANE_HOLD keeps bits 7:0 and drives the lanes
+    foreach (hold_patterns[index]) begin
+      write_ok(12'h030, hold_patterns[index]);
+      read_expect(12'h030, hold_patterns[index] & mask_of(12'h030));
+      check(lane_hold == hold_patterns[index][7:0], $sformatf("lane hold output %h after a write of %h", lane_hold, hold_patterns[index]));
+    end
+    shadow[12'h030] = hold_patterns[3] & mask_of(12'h030);
     for (int word = 0; word < 32; word++) begin
       read_expect(12'h200 + 12'(4 * word),
                   {dep_valid_out[word], 3'd0, dep_token_out[12*word +: 12], 8'd0, count_out[8*word +: 8]});
@@ -407,7 +419,7 @@
     bit done;
     $display("test unmapped");
     begin
-      logic [11:0] holes [10] = '{12'h001, 12'h002, 12'h030, 12'h034, 12'h0FC, 12'h1A0, 12'h1FC, 12'h280, 12'h800, 12'hFFC};
+      logic [11:0] holes [10] = '{12'h001, 12'h002, 12'h031, 12'h034, 12'h0FC, 12'h1A0, 12'h1FC, 12'h280, 12'h800, 12'hFFC};
       foreach (holes[index]) begin
         int cfg_before;
         cfg_before = cfg_writes;
@@ -474,8 +486,9 @@
     read_expect(12'h008, 32'h0000_0000);
   endtask
 
-  // Drive MISS_COUNT past 16 bits, and DESC_COUNT past 32 bits from a value loaded
-  // near the top, since 2^32 descriptors are out of reach of any run
+  // Drive every MISS_COUNT to one below the top, then each one past it with misses in
+  // consecutive cycles, and DESC_COUNT past 32 bits from a value loaded near the top,
+  // since 2^32 descriptors are out of reach of any run
   task automatic test_counter_wrap();
     logic [31:0] misses [4];
     logic [31:0] rdata;
@@ -490,17 +503,30 @@
     for (int port = 0; port < 4; port++) begin
       u_regs.desc_count[port] = 32'hFFFF_FFFF - 32'(port);
     end
-    for (int count = 0; count < 65536 + 9; count++) begin
-      stat_miss = 4'b1111;
+    for (int count = 0; count < 65534; count++) begin
+      for (int port = 0; port < 4; port++) begin
+        stat_miss[port] = 32'(count) < 32'hFFFE - misses[port];
+      end
       stat_desc = (count < 6) ? 4'b1111 : 4'b0000;
       @(negedge core_clk);
     end
     stat_miss = '0;
     stat_desc = '0;
     for (int port = 0; port < 4; port++) begin
-      read_expect(12'h010 + 12'(4 * port), 32'(16'(misses[port] + 32'd9)));
+      read_expect(12'h010 + 12'(4 * port), 32'h0000_FFFE);
       read_expect(12'h020 + 12'(4 * port), 32'd5 - 32'(port));
     end
+
+    // Port by port, a miss reaches 0xFFFF and the next two, in consecutive cycles, find it there
+    for (int port = 0; port < 4; port++) begin
+      stat_miss = 4'(4'b0001 << port);
+      repeat (3) @(negedge core_clk);
+      stat_miss = '0;
+      @(negedge core_clk);
+    end
+    for (int port = 0; port < 4; port++) begin
+      read_expect(12'h010 + 12'(4 * port), 32'h0000_FFFF);
+    end
   endtask
 
   task automatic test_inject();
@@ -526,6 +552,9 @@
     pulse_apb_reset(200);
     first_access_after(apb_release_time, "APB reset");
     read_all_config();
+    for (int port = 0; port < 4; port++) begin
+      read_expect(12'h010 + 12'(4 * port), 32'h0000_FFFF);
+    end
   endtask
 
   task automatic test_core_reset_between();
@@ -540,6 +569,22 @@
     end
     read_all_config();
     read_expect(12'h020, 32'd0);
+    for (int port = 0; port < 4; port++) begin
+      read_expect(12'h010 + 12'(4 * port), 32'd0);
+    end
+
+    // count misses from 0 again, port N with N + 2 of them
+    for (int count = 0; count < 5; count++) begin
+      @(negedge core_clk);
+      for (int port = 0; port < 4; port++) begin
+        stat_miss[port] = count < port + 2;
+      end
+    end
+    @(negedge core_clk);
+    stat_miss = '0;
+    for (int port = 0; port < 4; port++) begin
+      read_expect(12'h010 + 12'(4 * port), 32'(port + 2));
+    end
     write_all_config(32'h5A5A_0000);
     read_all_config();
   endtask
