diff -ru a/tb/sitar_ord_tb.sv b/tb/sitar_ord_tb.sv
--- a/tb/sitar_ord_tb.sv
+++ b/tb/sitar_ord_tb.sv
@@ -43,6 +43,10 @@
   // takes 8 at most in the RTL
   localparam int WAIT_ENTRY_CYCLES = 12;
 
+  // Core cycles within which a lane that holds words asks again after the write that
+  // ends its hold. The interface gives no bound, so this is the bench's own.
+  localparam int RESUME_CYCLES = 8;
+
   // Run settings
   string test_name = "workload";
   int seed = 1;
@@ -229,6 +233,22 @@
   int grant_pct = 60;
   bit [7:0] force_grant = 0;
   bit [7:0] force_grant_always = 0;
+  longint lane_request_cycle [LANES];
+  longint lane_grant_cycle [LANES];
+  longint lane_valid_cycle [LANES];
+  longint lane_words [LANES];
+  longint port_out [PORTS];
+
+  // Lane hold as written at the APB pins
+  bit [7:0] hold_pins = 0;
+  bit [7:0] hold_before = 0;
+  bit [7:0] hold_cycle = 0;
+  bit [7:0] resume_watch = 0;
+  longint hold_set_cycle [LANES];
+  longint resume_due [LANES];
+  longint hold_start_cycle = 0;
+  longint hold_end_cycle = 0;
+  longint resume_cycle [LANES];
   longint lane_stop_from [LANES];
   int ready_mode [PORTS][2];
   int ready_pct = 40;
@@ -421,11 +441,33 @@
     if (checks_on && core_rst_n && core_open_edges > 4 && valid != expected)
       fail($sformatf("grant_latency: sched_valid %b in cycle %0d, grants two cycles before %b", valid, core_cycle, expected));
 
+    // Held lanes ask for nothing, and released lanes with words ask again
+    for (int e = 0; e < LANES; e++) begin
+      if (checks_on && core_rst_n && hold_cycle[e] && request[e])
+        fail($sformatf("lane_hold: lane %0d requests in cycle %0d, %0d core cycles after the end of the write that holds it",
+                       e, core_cycle, core_cycle - hold_set_cycle[e]));
+      if (checks_on && core_rst_n && resume_watch[e] && resume_due[e] != 0 && core_cycle > resume_due[e] && !request[e]) begin
+        fail($sformatf("lane_hold_release: lane %0d holds %0d words and made no request within %0d core cycles of the write that releases it",
+                       e, model.lane_backlog[e], RESUME_CYCLES));
+        resume_watch[e] = 0;
+      end
+      if (request[e]) begin
+        lane_request_cycle[e] = core_cycle;
+        if (resume_watch[e]) resume_cycle[e] = core_cycle;
+        resume_watch[e] = 0;
+      end
+      if (answered[e]) lane_grant_cycle[e] = core_cycle;
+    end
+    hold_cycle = hold_pins;
+
     // Scheduler lanes
     for (int e = 0; e < LANES; e++) begin
       if (!valid[e] || !open || !checks_on) continue;
       check(model.sched_out(e, sched_data[112 * e +: 112], sched_src[3 * e +: 3], perr[e], core_cycle));
       sched_count++;
+      lane_words[e]++;
+      lane_valid_cycle[e] = core_cycle;
+      port_out[desc_port(sched_data[112 * e +: 112])]++;
       if (e == order_lane) order_sources.push_back(int'(sched_src[3 * e +: 3]));
       if (perr[e] && model.fatal[e] && lane_stop_from[e] == 0) lane_stop_from[e] = core_cycle + 1;
     end
@@ -459,6 +501,7 @@
       if (ready_now) begin
         check(model.fab_transfer(n, data, core_cycle));
         fab_count++;
+        port_out[n]++;
         fab_kind_count[n][kind == KIND_REQUEST ? 0 : 1]++;
         if (kind == KIND_REQUEST) np_transfer[n] = 1;
         else cpl_transfer[n] = 1;
@@ -531,6 +574,43 @@
 
   always @(negedge core_rst_n) core_low_ns = $realtime;
 
+  // Follow LANE_HOLD writes at the pins. A write can reach the core once its setup
+  // phase is sampled, so the bits that it clears are free from that edge on, and the
+  // bits that it sets are held from the edge at which apb_pready ends it without
+  // apb_pslverr. A write answered with apb_pslverr leaves the hold as it was.
+  always @(posedge pclk) begin
+    if (prst_n && apb_psel && apb_pwrite && apb_paddr == REG_LANE_HOLD) begin
+      if (!apb_penable) begin
+        hold_start_cycle = core_cycle;
+        hold_before = hold_pins;
+        for (int e = 0; e < LANES; e++) begin
+          if (hold_pins[e] && !apb_pwdata[e] && model.lane_backlog[e] > 0) begin
+            resume_watch[e] = 1;
+            resume_due[e] = 0;
+          end
+        end
+        hold_pins &= apb_pwdata[7:0];
+      end else if (apb_pready && apb_pslverr) begin
+        resume_watch &= ~(hold_before & ~apb_pwdata[7:0]);
+        hold_pins = hold_before;
+      end else if (apb_pready) begin
+        hold_end_cycle = core_cycle;
+        for (int e = 0; e < LANES; e++) begin
+          if (apb_pwdata[e] && !hold_before[e]) hold_set_cycle[e] = core_cycle;
+          if (resume_watch[e] && resume_due[e] == 0) resume_due[e] = core_cycle + RESUME_CYCLES;
+        end
+        hold_pins = apb_pwdata[7:0];
+      end
+    end
+  end
+
+  // A core reset clears every hold
+  always @(negedge core_rst_n) begin
+    hold_pins = 0;
+    hold_before = 0;
+    resume_watch = 0;
+  end
+
   // APB requester
 
   ord_apb_request apb_requests[$];
@@ -795,6 +875,13 @@
   // Resets
 
   task automatic link_reset(int port, int low_cycles, bit stop_clock, bit drained = 0);
+    link_reset_start(port, stop_clock, drained);
+    wait_link_cycles(port, low_cycles);
+    #(random.below(1000) * 0.001 * link_period[port]);
+    link_reset_end(port);
+  endtask
+
+  task automatic link_reset_start(int port, bit stop_clock, bit drained);
     #(random.below(1000) * 0.001 * link_period[port]);
     $display("%0.3f ns   link %0d reset asserted", $realtime, port);
     lrst_n[port] = 0;
@@ -805,8 +892,9 @@
       #(40.0 * link_period[port]);
       link_clock_run[port] = 1;
     end
-    wait_link_cycles(port, low_cycles);
-    #(random.below(1000) * 0.001 * link_period[port]);
+  endtask
+
+  task automatic link_reset_end(int port);
     lrst_n[port] = 1;
     rise_wait[port] = REOPEN_CYCLES + 1;
     rise_credit[port] = 0;
@@ -840,9 +928,17 @@
   endtask
 
   task automatic apb_reset(real low_ns);
+    apb_reset_start();
+    #(low_ns);
+    apb_reset_end();
+  endtask
+
+  task automatic apb_reset_start();
     prst_n = 0;
     $display("%0.3f ns   APB reset asserted", $realtime);
-    #(low_ns);
+  endtask
+
+  task automatic apb_reset_end();
     prst_n = 1;
     apb_reopen_ns = $realtime;
     $display("%0.3f ns   APB reset released", $realtime);
@@ -1899,7 +1995,7 @@
     bit [31:0] data;
     bit error;
     bit aborted;
-    bit [11:0] unlisted [9] = '{12'h030, 12'h0FC, 12'h1A0, 12'h280, 12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h102};
+    bit [11:0] unlisted [9] = '{12'h034, 12'h0FC, 12'h1A0, 12'h280, 12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h102};
     bit [11:0] address;
     desc_t word;
     reg_check_config("after reset");
@@ -2011,6 +2107,340 @@
     reg_check_status("after the miss counts wrapped", 0);
   endtask
 
+  // Lane hold
+
+  task automatic hold_write(bit [7:0] lanes);
+    reg_write(REG_LANE_HOLD, 32'(lanes));
+    $display("%0.3f ns   LANE_HOLD %b written, its transfer ended in core cycle %0d", $realtime, lanes, hold_end_cycle);
+  endtask
+
+  // Every descriptor still inside is a write to a held lane, or waits for one from its port
+  function automatic string held_only(bit [7:0] lanes);
+    ord_item item;
+    foreach (model.items[key]) begin
+      item = model.items[key];
+      if (item.resolved() || item.optional) continue;
+      if (!lanes[item.egress])
+        return $sformatf("lane_hold_others: %s is still inside, and lane %0d is not held", item.show(), item.egress);
+      if (item.kind != KIND_POSTED && model.posted_done[item.port][item.egress] >= item.posted_before)
+        return $sformatf("lane_hold_others: %s is still inside with no earlier write of its port waiting", item.show());
+    end
+    return "";
+  endfunction
+
+  // Post an access 1 ns before a pclk edge and return 1 ns after that edge. The requester
+  // drives the setup phase half a cycle later, so a reset released on return ends in the
+  // pclk cycle whose closing edge samples that setup phase.
+  task automatic access_at_release(bit write, bit [7:0] lanes, output ord_apb_request request);
+    @(posedge pclk);
+    #(apb_period - 1.0);
+    request = apb_post(APB_RAW, write, REG_LANE_HOLD, 32'(lanes));
+    #(2.0);
+  endtask
+
+  // Settle a first access after a reset: a write answered with apb_pslverr has no effect
+  task automatic first_access_done(ord_apb_request request, string reset_name);
+    string access = "read";
+    if (request.write) access = "write";
+    apb_wait(request);
+    $display("%0.3f ns   %s of LANE_HOLD in the first pclk cycle after the %s: apb_pslverr %b, read data %h",
+             $realtime, access, reset_name, request.error, request.rdata);
+    if (request.aborted) fail($sformatf("lane_hold_first_access: the access after the %s was aborted", reset_name));
+    if (request.write && !request.error && !request.aborted) model.apb_write(REG_LANE_HOLD, request.wdata);
+    if (!request.write && !request.error && request.rdata != {24'h0, model.lane_hold})
+      fail($sformatf("lane_hold_first_access: LANE_HOLD read %h in the first pclk cycle after the %s, expected %h",
+                     request.rdata, reset_name, model.lane_hold));
+  endtask
+
+  task automatic hold_register();
+    bit [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A55A, 32'h5A5A_5AA5, 32'hFFFF_FF00, 32'h0000_0081};
+    bit [11:0] neighbours [4] = '{12'h031, 12'h032, 12'h033, 12'h034};
+    bit [31:0] data;
+    bit error;
+    bit aborted;
+    apb_access(0, REG_LANE_HOLD, 0, data, error, aborted);
+    if (error || data != 0) fail($sformatf("lane_hold_register: LANE_HOLD reads %h after reset with apb_pslverr %b, expected 0", data, error));
+
+    // Eight writable bits, reserved bits read 0
+    foreach (patterns[i]) begin
+      apb_access(1, REG_LANE_HOLD, patterns[i], data, error, aborted);
+      if (error) fail($sformatf("lane_hold_register: write of %h to LANE_HOLD answered with apb_pslverr", patterns[i]));
+      model.apb_write(REG_LANE_HOLD, patterns[i]);
+      apb_access(0, REG_LANE_HOLD, 0, data, error, aborted);
+      if (error || data != (patterns[i] & 32'hFF))
+        fail($sformatf("lane_hold_register: LANE_HOLD reads %h with apb_pslverr %b after a write of %h, expected %h",
+                       data, error, patterns[i], patterns[i] & 32'hFF));
+    end
+    for (int e = 0; e < LANES; e++) begin
+      reg_write(REG_LANE_HOLD, 32'h1 << e);
+      reg_check(REG_LANE_HOLD, "LANE_HOLD with one bit set");
+    end
+
+    // Unaligned addresses in the word and the next word are unmapped
+    reg_write(REG_LANE_HOLD, 32'h0000_003C);
+    foreach (neighbours[i]) begin
+      apb_access(1, neighbours[i], 32'hFFFF_FFFF, data, error, aborted);
+      if (!error) fail($sformatf("lane_hold_register: write to %h answered without apb_pslverr", neighbours[i]));
+      apb_access(0, neighbours[i], 0, data, error, aborted);
+      if (!error || data != 0) fail($sformatf("lane_hold_register: read of %h gave %h, apb_pslverr %b", neighbours[i], data, error));
+    end
+    reg_check(REG_LANE_HOLD, "LANE_HOLD after writes to unmapped neighbours");
+    reg_write(REG_LANE_HOLD, 0);
+    reg_check_status("after the LANE_HOLD register checks", 0);
+    $display("%0.3f ns   LANE_HOLD resets to 0, keeps bits 7:0 and reads 0 in bits 31:8", $realtime);
+  endtask
+
+  // Hold one lane in mid-traffic, then all eight, and release them
+  task automatic hold_in_traffic();
+    int lane = 3;
+    longint words [LANES];
+    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
+    wait_cycles(300);
+    hold_write(8'(1 << lane));
+    $display("%0.3f ns   lane %0d last asked %0d core cycles before the end of the write", $realtime, lane,
+             hold_end_cycle - lane_request_cycle[lane]);
+    for (int e = 0; e < LANES; e++) words[e] = lane_words[e];
+    wait_cycles(300);
+    for (int e = 0; e < LANES; e++) begin
+      if (e != lane && lane_words[e] - words[e] < 20)
+        fail($sformatf("lane_hold_others: lane %0d gave %0d words in 300 cycles while lane %0d was held", e, lane_words[e] - words[e], lane));
+    end
+    if (model.lane_backlog[lane] == 0) fail($sformatf("bench: no words for held lane %0d", lane));
+    $display("%0.3f ns   lane %0d held with %0d words for it", $realtime, lane, model.lane_backlog[lane]);
+
+    // Everything but the held lane and what waits for it drains
+    stop_traffic();
+    wait_links_empty(2000);
+    wait_cycles(400);
+    check(held_only(8'(1 << lane)));
+    reg_check(REG_LANE_HOLD, "LANE_HOLD with one lane held");
+    reg_check_status($sformatf("with lane %0d held", lane), 1);
+
+    // Hold every lane in mid-traffic
+    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
+    wait_cycles(200);
+    hold_write(8'hFF);
+    for (int e = 0; e < LANES; e++) words[e] = lane_words[e];
+    wait_cycles(200);
+    for (int e = 0; e < LANES; e++) begin
+      if (lane_words[e] != words[e]) fail($sformatf("lane_hold: lane %0d gave %0d words with every lane held", e, lane_words[e] - words[e]));
+    end
+    $display("%0.3f ns   every lane held, words waiting %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
+             model.lane_backlog[0], model.lane_backlog[1], model.lane_backlog[2], model.lane_backlog[3],
+             model.lane_backlog[4], model.lane_backlog[5], model.lane_backlog[6], model.lane_backlog[7]);
+
+    // Release them in mid-traffic
+    hold_write(8'h00);
+    wait_cycles(200);
+    for (int e = 0; e < LANES; e++) begin
+      if (lane_words[e] == words[e]) fail($sformatf("lane_hold_release: lane %0d gave no word in 200 cycles after its release", e));
+    end
+    $display("%0.3f ns   every lane released, each asked again from %0d to %0d core cycles after the end of the write",
+             $realtime, resume_first(0), resume_first(1));
+    stop_traffic();
+    wait_quiet(4000);
+    reg_check_status("after every lane was held and released", 1);
+  endtask
+
+  // Earliest or latest first request after the last release, from the end of its write
+  function automatic longint resume_first(bit latest);
+    longint result = latest ? -1000 : 1000;
+    longint offset;
+    for (int e = 0; e < LANES; e++) begin
+      offset = resume_cycle[e] - hold_end_cycle;
+      if (latest ? offset > result : offset < result) result = offset;
+    end
+    return result;
+  endfunction
+
+  // Hold a lane that asks in every cycle: its last request is still granted and served
+  task automatic hold_outstanding();
+    int lane = 5;
+    lane_mode[lane] = GRANT_OFF;
+    traffic[0].only(KIND_POSTED, lane);
+    traffic[1].only(KIND_POSTED, lane);
+    wait_cycles(150);
+    for (int round = 0; round < 6; round++) begin
+      lane_mode[lane] = GRANT_FULL;
+      wait_cycles(10 + random.below(20));
+      hold_write(8'(1 << lane));
+      wait_cycles(4);
+      $display("%0.3f ns   lane %0d last asked in cycle %0d, %0d cycles before the write ended, was granted in %0d and delivered in %0d",
+               $realtime, lane, lane_request_cycle[lane], hold_end_cycle - lane_request_cycle[lane], lane_grant_cycle[lane],
+               lane_valid_cycle[lane]);
+      if (lane_request_cycle[lane] <= hold_start_cycle)
+        fail($sformatf("bench: lane %0d did not ask while its hold was written", lane));
+      if (lane_grant_cycle[lane] != lane_request_cycle[lane] + 1 || lane_valid_cycle[lane] != lane_grant_cycle[lane] + 2)
+        fail($sformatf("lane_hold_outstanding: lane %0d asked last in cycle %0d, was granted in %0d and delivered in %0d",
+                       lane, lane_request_cycle[lane], lane_grant_cycle[lane], lane_valid_cycle[lane]));
+      wait_cycles(20 + random.below(20));
+      hold_write(8'h00);
+    end
+    reg_check(REG_STATUS, "no GNT_ERR for grants of requests made before the hold");
+  endtask
+
+  // Grants without a request on a held lane with words and on a lane that is not held
+  task automatic hold_grant_error();
+    int lane = 5;
+    int free = 2;
+    longint words;
+    hold_write(8'(1 << lane));
+    wait_cycles(10);
+    words = lane_words[lane];
+    for (int i = 0; i < 3; i++) begin
+      force_grant[lane] = 1;
+      wait_cycles(4);
+    end
+    force_grant[free] = 1;
+    wait_cycles(10);
+    if (lane_words[lane] != words) fail($sformatf("lane_hold_grant: held lane %0d gave %0d words for grants without a request",
+                                                  lane, lane_words[lane] - words));
+    if (model.gnt_err != (8'(1 << lane) | 8'(1 << free))) fail($sformatf("bench: grants without a request seen on lanes %b", model.gnt_err));
+    reg_check(REG_STATUS, "GNT_ERR of a held lane and a free lane");
+    reg_write(REG_STATUS, 32'h00FF_0000);
+    reg_check(REG_STATUS, "GNT_ERR cleared");
+    hold_write(8'h00);
+    stop_traffic();
+    wait_quiet(3000);
+    reg_check_status("after grants on a held lane", 1);
+  endtask
+
+  // A held lane fills: link 2, which writes to it, is held back, and link 3 runs on
+  task automatic hold_full_queue();
+    int lane = 6;
+    int run_length;
+    longint taken_start [PORTS];
+    longint out_start [PORTS];
+    hold_write(8'(1 << lane));
+
+    // Link 1 leaves one write and a full credit of requests and completions behind it
+    send(1, stimulus.make(1, KIND_POSTED, lane, 0, 0));
+    for (int i = 0; i < model.credit; i++) begin
+      send(1, stimulus.make(1, KIND_REQUEST, lane, 0, 0));
+      send(1, stimulus.make(1, KIND_COMPLETION, lane, 1, 0));
+    end
+    wait_links_empty(400);
+    wait_cycles(100);
+    if (model.held_count[1][0] != model.credit || model.held_count[1][1] != model.credit || link_np_ready[1] || link_cpl_ready[1])
+      fail($sformatf("lane_hold_credit: link 1 holds %0d requests and %0d completions behind held lane %0d with readies %b%b, credit %0d",
+                     model.held_count[1][0], model.held_count[1][1], lane, link_np_ready[1], link_cpl_ready[1], model.credit));
+
+    // Link 2 fills the lane and writes to lane 7 too, while link 3 sends to every egress
+    // but the lane and its own
+    traffic[2].only(KIND_POSTED, lane);
+    traffic[2].egress_mode = EGRESS_MASK;
+    traffic[2].egress_mask = 8'(1 << lane) | 8'h80;
+    traffic[3].uniform();
+    traffic[3].egress_mode = EGRESS_MASK;
+    traffic[3].egress_mask = 8'hFF & ~8'(1 << lane) & ~8'(1 << int'(model.config_regs.own_egress(3)));
+    run_length = 0;
+    for (int cycle = 0; cycle < 1000 && run_length < 40; cycle++) begin
+      @(posedge lclk[2]);
+      run_length = link_ready[2] ? 0 : run_length + 1;
+    end
+    if (run_length < 40 || model.lane_backlog[lane] < QUEUE_WORDS)
+      fail($sformatf("lane_hold_full: link 2 not held off with %0d words for held lane %0d", model.lane_backlog[lane], lane));
+    for (int n = 0; n < PORTS; n++) begin
+      taken_start[n] = link_taken(n);
+      out_start[n] = port_out[n];
+    end
+    wait_cycles(300);
+    $display("%0.3f ns   lane %0d held with %0d words, in 300 cycles link 2 took %0d with %0d out, link 3 took %0d with %0d out",
+             $realtime, lane, model.lane_backlog[lane], link_taken(2) - taken_start[2], port_out[2] - out_start[2],
+             link_taken(3) - taken_start[3], port_out[3] - out_start[3]);
+    if (link_taken(2) != taken_start[2] || port_out[2] != out_start[2])
+      fail($sformatf("lane_hold_full: link 2 took %0d descriptors and %0d left with held lane %0d full",
+                     link_taken(2) - taken_start[2], port_out[2] - out_start[2], lane));
+    if (link_taken(3) - taken_start[3] < 200 || port_out[3] - out_start[3] < 200)
+      fail($sformatf("lane_hold_others: link 3 took %0d descriptors and %0d left in 300 cycles while lane %0d was held",
+                     link_taken(3) - taken_start[3], port_out[3] - out_start[3], lane));
+
+    // Release the lane: link 2 and the requests of link 1 run again
+    hold_write(8'h00);
+    wait_cycles(300);
+    if (link_taken(2) == taken_start[2]) fail($sformatf("lane_hold_release: link 2 still held off after lane %0d was released", lane));
+    stop_traffic();
+    wait_quiet(3000);
+    reg_check_status("after a held lane filled", 1);
+  endtask
+
+  // Each reset alone with lanes held, and a LANE_HOLD access in the first pclk cycle after it
+  task automatic hold_resets();
+    ord_apb_request request;
+    desc_t word;
+    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
+
+    // A core reset clears the hold
+    hold_write(8'h81);
+    wait_cycles(200);
+    core_reset_start();
+    @(posedge pclk);
+    repeat (16) @(posedge pclk);
+    access_at_release(1, 8'h18, request);
+    core_reset_end();
+    first_access_done(request, "core reset");
+    reg_check(REG_LANE_HOLD, "LANE_HOLD after the core reset");
+    stop_traffic();
+    wait_quiet(3000);
+
+    // Every lane that the first access did not hold carries a write again
+    for (int e = 0; e < LANES; e++) begin
+      if (model.lane_hold[e]) continue;
+      reg_write(REG_CTRL, 32'(e) << 4);
+      word = stimulus.make((e + 1) % PORTS, KIND_POSTED, e, 0, 1);
+      send((e + 1) % PORTS, word);
+      wait_delivered(word, 200, "lane_hold_core_reset");
+    end
+    if (model.lane_hold != 0) hold_write(8'h00);
+    configure(0, 0);
+
+    // An APB reset keeps the hold
+    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
+    hold_write(8'h24);
+    wait_cycles(100);
+    @(posedge pclk);
+    apb_reset_start();
+    repeat (16) @(posedge pclk);
+    access_at_release(1, 8'h66, request);
+    apb_reset_end();
+    first_access_done(request, "APB reset");
+    wait_cycles(100);
+    reg_check(REG_LANE_HOLD, "LANE_HOLD after the APB reset");
+    hold_write(8'h00);
+    wait_cycles(100);
+
+    // A link reset leaves the hold
+    hold_write(8'h5A);
+    for (int n = 0; n < PORTS; n++) begin
+      wait_cycles(30 + random.below(30));
+      link_reset_start(n, 0, 0);
+      wait_link_cycles(n, 20 + random.below(8));
+      access_at_release(n % 2 == 1, 8'h5A, request);
+      link_reset_end(n);
+      first_access_done(request, $sformatf("link %0d reset", n));
+      reg_check(REG_LANE_HOLD, $sformatf("LANE_HOLD after the link %0d reset", n));
+    end
+    stop_traffic();
+    wait_links_empty(2000);
+    wait_cycles(300);
+    check(held_only(8'h5A));
+    hold_write(8'h00);
+    wait_quiet(4000, 1);
+    reg_check_status("after the resets with lanes held", 1);
+  endtask
+
+  task automatic test_lane_hold();
+    configure(0, 0);
+    set_lanes(GRANT_FULL);
+    set_readies(READY_ON);
+    hold_register();
+    hold_in_traffic();
+    hold_outstanding();
+    hold_grant_error();
+    hold_full_queue();
+    hold_resets();
+  endtask
+
   task automatic random_segment(int cycles);
     for (int n = 0; n < PORTS; n++) begin
       traffic[n].uniform();
@@ -2128,12 +2558,20 @@
     for (int e = 0; e < LANES; e++) begin
       lane_mode[e] = GRANT_FULL;
       lane_stop_from[e] = 0;
+      lane_request_cycle[e] = 0;
+      lane_grant_cycle[e] = 0;
+      lane_valid_cycle[e] = 0;
+      lane_words[e] = 0;
+      hold_set_cycle[e] = 0;
+      resume_due[e] = 0;
+      resume_cycle[e] = 0;
     end
+    for (int n = 0; n < PORTS; n++) port_out[n] = 0;
     $display("%0.3f ns   test %s seed %0d core period %0.4f ns", $realtime, test_name, seed, core_period);
 
     setup_done = 1;
     known = test_name inside {"workload", "reset_link", "reset_core", "reset_apb", "routing", "queues", "credits", "parity",
-                              "protocol", "registers", "random"};
+                              "protocol", "registers", "lane_hold", "random"};
     if (!known) fail($sformatf("bench: unknown test %s", test_name));
 
     bring_up();
@@ -2148,6 +2586,7 @@
       "parity": test_parity();
       "protocol": test_protocol();
       "registers": test_registers();
+      "lane_hold": test_lane_hold();
       "random": test_random();
       default: ;
     endcase
