// Takes inside a reset, station testbench

`timescale 1ns / 1ps

module reset_take_tb;

  localparam int PORTS = 4;

  // Edges after a release by which a ready must have been seen high. A
  // ready that rises within 16 link cycles is high before the 17th edge.
  localparam int REOPEN_EDGES = 17;

  // Link edges for the class readies after a link reset, whose held
  // entries keep their credits until the fabric takes them
  localparam int CREDIT_EDGES = 400;

  // pclk cycles after a prst_n release in which a transfer may still get apb_pslverr
  localparam int APB_ERROR_CYCLES = 8;

  // pclk edges after a prst_n release by which a transfer must have ended without an error
  localparam int APB_RESUME_EDGES = 40;

  localparam bit [11:0] LANE_HOLD = 12'h030;

  // Run settings
  string test_name = "link_reset";
  int seed = 1;
  int resets = 24;
  real core_period = 1.0;
  real link_period = 0.9997;
  real apb_period = 10.0;
  real watchdog_ns = 100000.0;
  longint unsigned random_state;
  longint unsigned link_random [PORTS];
  bit setup_done = 0;
  bit checks_on = 0;
  int errors = 0;
  int messages = 0;

  // Clocks and resets
  logic core_clk = 0;
  logic pclk = 0;
  logic [3:0] lclk = 0;
  logic core_rst_n = 0;
  logic [3:0] lrst_n = 0;
  logic prst_n = 0;

  // Pins
  logic [3:0] link_valid = 0;
  logic [111:0] link_data [PORTS];
  wire [3:0] link_ready;
  wire [3:0] link_np_ready;
  wire [3:0] link_cpl_ready;
  wire [3:0] fab_valid;
  wire [111:0] fab_data [PORTS];
  wire [7:0] sched_req;
  logic [7:0] sched_gnt = 0;
  wire [7:0] sched_valid;
  wire [895:0] sched_data;
  wire [23:0] sched_src;
  wire [7:0] sched_perr;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  sitar_ord dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lclk0(lclk[0]),
    .lclk1(lclk[1]),
    .lclk2(lclk[2]),
    .lclk3(lclk[3]),
    .lrst0_n(lrst_n[0]),
    .lrst1_n(lrst_n[1]),
    .lrst2_n(lrst_n[2]),
    .lrst3_n(lrst_n[3]),
    .link0_valid(link_valid[0]),
    .link1_valid(link_valid[1]),
    .link2_valid(link_valid[2]),
    .link3_valid(link_valid[3]),
    .link0_data(link_data[0]),
    .link1_data(link_data[1]),
    .link2_data(link_data[2]),
    .link3_data(link_data[3]),
    .link0_ready(link_ready[0]),
    .link1_ready(link_ready[1]),
    .link2_ready(link_ready[2]),
    .link3_ready(link_ready[3]),
    .link0_np_ready(link_np_ready[0]),
    .link1_np_ready(link_np_ready[1]),
    .link2_np_ready(link_np_ready[2]),
    .link3_np_ready(link_np_ready[3]),
    .link0_cpl_ready(link_cpl_ready[0]),
    .link1_cpl_ready(link_cpl_ready[1]),
    .link2_cpl_ready(link_cpl_ready[2]),
    .link3_cpl_ready(link_cpl_ready[3]),
    .fab0_valid(fab_valid[0]),
    .fab1_valid(fab_valid[1]),
    .fab2_valid(fab_valid[2]),
    .fab3_valid(fab_valid[3]),
    .fab0_data(fab_data[0]),
    .fab1_data(fab_data[1]),
    .fab2_data(fab_data[2]),
    .fab3_data(fab_data[3]),
    .fab0_np_ready(1'b1),
    .fab1_np_ready(1'b1),
    .fab2_np_ready(1'b1),
    .fab3_np_ready(1'b1),
    .fab0_cpl_ready(1'b1),
    .fab1_cpl_ready(1'b1),
    .fab2_cpl_ready(1'b1),
    .fab3_cpl_ready(1'b1),
    .sched_req(sched_req),
    .sched_gnt(sched_gnt),
    .sched_valid(sched_valid),
    .sched_data(sched_data),
    .sched_src(sched_src),
    .sched_perr(sched_perr),
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // Failures and random numbers

  task automatic fail(string message);
    errors++;
    messages++;
    if (messages <= 40) $display("%0.3f ns ERROR %s", $realtime, message);
    if (messages == 40) $display("%0.3f ns   further errors are counted but not printed", $realtime);
  endtask

  function automatic longint unsigned shuffle(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(int limit);
    random_state = shuffle(random_state);
    return int'(random_state % longint'(limit));
  endfunction

  // Fall or release at a random point of a cycle, never on an edge
  function automatic real cycle_point(real period);
    int steps = int'(period * 1000.0);
    return 0.001 * real'(2 + below(steps - 4));
  endfunction

  // Clocks

  initial begin
    wait (setup_done);
    #(cycle_point(core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (setup_done);
    #(cycle_point(apb_period));
    forever #(apb_period / 2.0) pclk = ~pclk;
  end

  // Each half period is rounded to the time step, so the edge times
  // accumulate in real time to keep the mean link period exact.
  for (genvar n = 0; n < PORTS; n++) begin : link_clock
    initial begin
      real edge_time;
      wait (setup_done);
      edge_time = $realtime + cycle_point(link_period);
      forever begin
        if (edge_time > $realtime) #(edge_time - $realtime);
        lclk[n] = ~lclk[n];
        edge_time += link_period / 2.0;
      end
    end
  end

  task automatic link_edge(int n);
    case (n)
      0: @(posedge lclk[0]);
      1: @(posedge lclk[1]);
      2: @(posedge lclk[2]);
      default: @(posedge lclk[3]);
    endcase
  endtask

  // Scheduler and fabric
  // Every request is granted in the next cycle, and the fabric readies
  // are tied high, so nothing downstream holds the links back for long.
  always @(posedge core_clk) sched_gnt <= core_rst_n ? sched_req : 8'h00;

  // Link agents

  // Takes counted at each link edge
  longint takes [PORTS];
  longint takes_inside [PORTS];
  longint ready_edges_inside [PORTS];
  int takes_this_reset [PORTS];

  // Reopen after a release
  bit [PORTS-1:0] reopen_armed = 0;
  bit reopen_core [PORTS];
  int reopen_edges [PORTS];
  bit [2:0] reopen_seen [PORTS];
  int reopen_worst [3];

  // Reset window of each link, the falling and rising time of the reset
  // input that reaches it. An edge at the same instant as either is a race
  // that the bench leaves out.
  real fall_time [PORTS];
  real release_time [PORTS];
  string reset_name [PORTS];

  // Classes: 2 in 10 posted, 4 non-posted (one of them class 11), 4 completions
  function automatic logic [111:0] descriptor(int n);
    logic [111:0] word;
    int pick;
    link_random[n] = shuffle(link_random[n]);
    word[63:0] = link_random[n];
    link_random[n] = shuffle(link_random[n]);
    word[111:64] = link_random[n][47:0];
    pick = int'(link_random[n][63:48] % 10);
    if (pick < 2) word[111:110] = 2'b00;
    else if (pick < 5) word[111:110] = 2'b01;
    else if (pick < 6) word[111:110] = 2'b11;
    else word[111:110] = 2'b10;
    return word;
  endfunction

  function automatic bit class_open(logic [111:0] word, logic np_ready, logic cpl_ready);
    case (word[111:110])
      2'b00: return 1;
      2'b10: return cpl_ready === 1'b1;
      default: return np_ready === 1'b1;
    endcase
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : link_agent
    always @(posedge lclk[n]) begin
      logic ready;
      logic np_ready;
      logic cpl_ready;
      bit in_reset;
      bit take;
      ready = link_ready[n];
      np_ready = link_np_ready[n];
      cpl_ready = link_cpl_ready[n];
      in_reset = $realtime > fall_time[n] && $realtime < release_time[n];
      take = link_valid[n] && ready === 1'b1 && class_open(link_data[n], np_ready, cpl_ready);

      // Check the take
      if (checks_on) begin
        if (take) takes[n]++;
        if (take && in_reset) begin
          takes_inside[n]++;
          takes_this_reset[n]++;
          fail($sformatf("link %0d took class %b at an edge %0.3f ns after its %s reset fell", n, link_data[n][111:110],
                         $realtime - fall_time[n], reset_name[n]));
        end
        if (in_reset && {ready, np_ready, cpl_ready} !== 3'b000) begin
          ready_edges_inside[n]++;
          if (!take)
            fail($sformatf("link %0d readies %b%b%b at an edge %0.3f ns after its reset fell", n, ready, np_ready, cpl_ready,
                           $realtime - fall_time[n]));
        end
      end

      // Check the reopen
      if (reopen_armed[n]) begin
        reopen_edges[n]++;
        if (ready === 1'b1 && !reopen_seen[n][0]) begin
          reopen_seen[n][0] = 1;
          if (reopen_edges[n] > reopen_worst[0]) reopen_worst[0] = reopen_edges[n];
        end
        if (np_ready === 1'b1 && !reopen_seen[n][1]) begin
          reopen_seen[n][1] = 1;
          if (reopen_edges[n] > reopen_worst[1]) reopen_worst[1] = reopen_edges[n];
        end
        if (cpl_ready === 1'b1 && !reopen_seen[n][2]) begin
          reopen_seen[n][2] = 1;
          if (reopen_edges[n] > reopen_worst[2]) reopen_worst[2] = reopen_edges[n];
        end
        if (!reopen_seen[n][0] && reopen_edges[n] >= REOPEN_EDGES) begin
          fail($sformatf("link %0d ready still low %0d edges after the reset ended", n, reopen_edges[n]));
          reopen_armed[n] = 0;
        end else if (reopen_seen[n] != 3'b111 && reopen_edges[n] >= (reopen_core[n] ? REOPEN_EDGES : CREDIT_EDGES)) begin
          fail($sformatf("link %0d class readies %b%b not seen high in %0d edges after the reset ended", n,
                         reopen_seen[n][1], reopen_seen[n][2], reopen_edges[n]));
          reopen_armed[n] = 0;
        end else if (reopen_seen[n] == 3'b111) begin
          reopen_armed[n] = 0;
        end
      end

      // Present a new descriptor in every cycle
      if (link_valid[n]) link_data[n] <= descriptor(n);
    end
  end

  task automatic arm_reopen(int n, bit core);
    reopen_armed[n] = 1;
    reopen_core[n] = core;
    reopen_edges[n] = 0;
    reopen_seen[n] = 3'b000;
  endtask

  task automatic wait_reopen();
    wait (reopen_armed == 0);
  endtask

  // APB requester
  // It starts a transfer at the edge where the last one ends, so a
  // transfer is in progress whenever prst_n falls. It is not reset by prst_n.
  bit apb_run = 0;
  bit apb_write_next = 1;
  bit apb_held = 0;
  real apb_start_time = 0.0;
  real apb_release_time = -1.0;
  int apb_resume_edges = -1;
  int apb_resume_worst = 0;
  int apb_ends = 0;
  int apb_ends_inside = 0;
  int apb_held_errors = 0;
  int apb_held_clean = 0;
  int apb_late_errors = 0;
  int apb_reads_checked = 0;
  bit [7:0] hold_values [$];

  task automatic apb_start();
    apb_psel <= 1;
    apb_penable <= 0;
    apb_paddr <= LANE_HOLD;
    apb_pwrite <= apb_write_next;
    apb_pwdata <= 32'(shuffle(random_state ^ 64'(apb_ends + 1) * 64'h9E37_79B9_7F4A_7C15));
    apb_write_next = !apb_write_next;
    apb_start_time = $realtime;
    apb_held = 0;
  endtask

  task automatic apb_end();
    bit error = apb_pslverr === 1'b1;
    bit known = 0;
    apb_ends++;

    // End inside a reset, or held through one
    if (!prst_n) begin
      apb_ends_inside++;
      fail($sformatf("an APB %s ended while prst_n was low, apb_pslverr %b", apb_pwrite ? "write" : "read", apb_pslverr));
    end else if (apb_held) begin
      if (error) begin
        apb_held_errors++;
      end else begin
        apb_held_clean++;
        fail($sformatf("an APB %s held through a prst_n pulse ended without apb_pslverr", apb_pwrite ? "write" : "read"));
      end
    end else if (error && apb_release_time >= 0.0 && apb_start_time > apb_release_time + APB_ERROR_CYCLES * apb_period) begin
      apb_late_errors++;
      fail($sformatf("an APB %s to LANE_HOLD started %0.1f ns after the prst_n release got apb_pslverr", apb_pwrite ? "write" : "read",
                     apb_start_time - apb_release_time));
    end

    // Follow the LANE_HOLD value
    if (apb_pwrite && !error) begin
      hold_values = '{apb_pwdata[7:0]};
    end else if (apb_pwrite && apb_held) begin
      hold_values.push_back(apb_pwdata[7:0]);
    end else if (!apb_pwrite && !error) begin
      apb_reads_checked++;
      foreach (hold_values[i]) if (apb_prdata === {24'h0, hold_values[i]}) known = 1;
      if (!known) fail($sformatf("LANE_HOLD reads %h, expected one of %p", apb_prdata, hold_values));
      else hold_values = '{apb_prdata[7:0]};
    end

    // Traffic resumes after a release
    if (prst_n && !error && apb_resume_edges >= 0) begin
      if (apb_resume_edges > apb_resume_worst) apb_resume_worst = apb_resume_edges;
      apb_resume_edges = -1;
    end
  endtask

  always @(posedge pclk) begin
    if (apb_resume_edges >= 0) begin
      apb_resume_edges++;
      if (apb_resume_edges > APB_RESUME_EDGES) begin
        fail($sformatf("no APB transfer ended without an error in %0d pclk cycles after the prst_n release", APB_RESUME_EDGES));
        apb_resume_edges = -1;
      end
    end
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_end();
      if (apb_run) begin
        apb_start();
      end else begin
        apb_psel <= 0;
        apb_penable <= 0;
      end
    end else if (apb_psel && !apb_penable) begin
      apb_penable <= 1;
    end else if (!apb_psel && apb_run) begin
      apb_start();
    end
  end

  // Bring-up: every reset low, then released with the links presenting

  task automatic bring_up();
    #(20.0 * apb_period);
    core_rst_n = 1;
    prst_n = 1;
    lrst_n = 4'hF;
    link_valid = test_name == "apb_reset" ? 4'h0 : 4'hF;
    for (int n = 0; n < PORTS; n++) arm_reopen(n, 1);
    wait_reopen();
    checks_on = 1;
    repeat (200) @(posedge core_clk);
    $display("%0.3f ns   out of reset, readies high on every link", $realtime);
  endtask

  // Link resets, one port at a time, the fall swept over the port's cycle

  task automatic test_link_reset();
    int n;
    int low_cycles;
    real offset;
    for (int i = 0; i < resets; i++) begin
      n = i % PORTS;
      low_cycles = 16 + below(9);
      offset = cycle_point(link_period);
      for (int p = 0; p < PORTS; p++) takes_this_reset[p] = 0;
      link_edge(n);
      #(offset);
      lrst_n[n] = 0;
      fall_time[n] = $realtime;
      release_time[n] = 1.0e30;
      reset_name[n] = "link";
      repeat (low_cycles) link_edge(n);
      #(cycle_point(link_period));
      lrst_n[n] = 1;
      release_time[n] = $realtime;
      arm_reopen(n, 0);
      wait_reopen();
      $display("%0.3f ns   link reset %0d on link %0d: fell %0d ps after an edge, %0d cycles low, %0d takes inside, readies after %0d edges",
               $realtime, i, n, int'(offset * 1000.0), low_cycles, takes_this_reset[n], reopen_edges[n]);
      repeat (150 + below(150)) link_edge(n);
    end
  endtask

  // Core resets, the fall swept over the cycle of each link in turn

  task automatic test_core_reset();
    int n;
    real offset;
    real low_ns;
    int count;
    for (int i = 0; i < resets; i++) begin
      n = i % PORTS;
      low_ns = 16.0 * apb_period + cycle_point(4.0 * apb_period);
      offset = cycle_point(link_period);
      for (int p = 0; p < PORTS; p++) takes_this_reset[p] = 0;
      link_edge(n);
      #(offset);
      core_rst_n = 0;
      for (int p = 0; p < PORTS; p++) begin
        fall_time[p] = $realtime;
        release_time[p] = 1.0e30;
        reset_name[p] = "core";
      end
      #(low_ns);
      core_rst_n = 1;
      for (int p = 0; p < PORTS; p++) begin
        release_time[p] = $realtime;
        arm_reopen(p, 1);
      end
      wait_reopen();
      count = 0;
      for (int p = 0; p < PORTS; p++) count += takes_this_reset[p];
      $display("%0.3f ns   core reset %0d: fell %0d ps after an edge of link %0d, %0.1f ns low, %0d takes inside (%0d %0d %0d %0d)",
               $realtime, i, int'(offset * 1000.0), n, low_ns, count, takes_this_reset[0], takes_this_reset[1],
               takes_this_reset[2], takes_this_reset[3]);
      repeat (200 + below(200)) @(posedge core_clk);
    end
  endtask

  // APB resets with the requester busy, half of them falling in the cycle
  // after apb_pready rose for a LANE_HOLD write

  task automatic test_apb_reset();
    int low_cycles;
    real offset;
    int held_before;
    string anchor;
    apb_run = 1;
    repeat (20) @(posedge pclk);
    for (int i = 0; i < resets; i++) begin
      low_cycles = 16 + below(5);
      offset = cycle_point(apb_period);
      held_before = apb_held_errors;
      anchor = i % 2 == 0 ? "the rise of a write's apb_pready" : "a pclk edge";
      if (i % 2 == 0) begin
        do begin
          @(posedge pclk);
          #0.001;
        end while (!(apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1));
        offset = offset > 0.002 ? offset - 0.001 : offset;
      end else begin
        @(posedge pclk);
      end
      #(offset);
      prst_n = 0;
      apb_held = apb_psel;
      repeat (low_cycles) @(posedge pclk);
      #(cycle_point(apb_period));
      prst_n = 1;
      apb_release_time = $realtime;
      apb_resume_edges = 0;
      wait (apb_resume_edges < 0);
      $display("%0.3f ns   APB reset %0d: fell %0d ps after %s, %0d cycles low, held transfer answered %s",
               $realtime, i, int'(offset * 1000.0), anchor, low_cycles, apb_held_errors > held_before ? "with an error" : "without one");
      repeat (10 + below(20)) @(posedge pclk);
    end
    apb_run = 0;
    wait (!apb_psel);
  endtask

  // Watchdog

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    $display("%0.3f ns ERROR watchdog: test %s still running", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Run

  initial begin
    longint count;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("link_period_ns=%f", link_period));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'd1000003 + 64'(test_name.len()));
    for (int n = 0; n < PORTS; n++) begin
      link_random[n] = shuffle(random_state + 64'(n + 1) * 64'h9E37_79B9_7F4A_7C15);
      link_data[n] = descriptor(n);
      takes[n] = 0;
      takes_inside[n] = 0;
      ready_edges_inside[n] = 0;
      takes_this_reset[n] = 0;
      reopen_core[n] = 0;
      reopen_edges[n] = 0;
      reopen_seen[n] = 0;
      fall_time[n] = 1.0e30;
      release_time[n] = 1.0e30;
      reset_name[n] = "";
    end
    for (int k = 0; k < 3; k++) reopen_worst[k] = 0;
    hold_values = '{8'h00};
    $display("%0.3f ns   test %s seed %0d resets %0d core period %0.4f ns link period %0.4f ns", $realtime, test_name, seed,
             resets, core_period, link_period);
    setup_done = 1;

    bring_up();
    case (test_name)
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    count = 0;
    for (int n = 0; n < PORTS; n++) count += takes_inside[n];
    $display("%0.3f ns   link takes %0d %0d %0d %0d, inside a reset %0d (%0d %0d %0d %0d), edges with a ready high inside %0d %0d %0d %0d",
             $realtime, takes[0], takes[1], takes[2], takes[3], count, takes_inside[0], takes_inside[1], takes_inside[2],
             takes_inside[3], ready_edges_inside[0], ready_edges_inside[1], ready_edges_inside[2], ready_edges_inside[3]);
    $display("%0.3f ns   readies seen high at most %0d, %0d and %0d edges after a release", $realtime, reopen_worst[0],
             reopen_worst[1], reopen_worst[2]);
    if (test_name == "apb_reset")
      $display("%0.3f ns   APB transfers %0d, ended inside a reset %0d, held ones with an error %0d and without %0d, late errors %0d, reads checked %0d, resumed within %0d cycles",
               $realtime, apb_ends, apb_ends_inside, apb_held_errors, apb_held_clean, apb_late_errors, apb_reads_checked,
               apb_resume_worst);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
