// Partition takes inside a reset

`timescale 1ns / 1ps

module ord_port_reset_tb;
  import ord_pkg::*;

  // A ready that rises within 16 link cycles of a release is high before the 17th edge
  localparam int ReopenEdges = 17;

  // Link edges for the class readies after a link reset, whose held entries keep their credits
  localparam int CreditEdges = 400;

  localparam real SlowFactor = 1.0 + 300.0e-6;
  localparam real FastFactor = 1.0 - 300.0e-6;

  // run settings
  int seed = 1;
  int link_resets = 24;
  int core_resets = 16;
  real core_period = 1.0;
  real link_period = 1.0;
  longint unsigned random_state;
  longint unsigned link_random;
  bit setup_done = 1'b0;
  bit checks_on = 1'b0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic lclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lrst_n = 1'b0;

  // link bus
  logic                 link_valid = 1'b0;
  logic [DescWidth-1:0] link_data = '0;
  logic                 link_ready;
  logic                 link_np_ready;
  logic                 link_cpl_ready;

  // core side
  logic                             enq_valid;
  logic [EgressWidth-1:0]           enq_egress;
  logic [EnqWidth-1:0]              enq_word;
  logic                             enq_ready = 1'b0;
  logic                             fab_valid;
  logic [DescWidth-1:0]             fab_data;
  logic [Egresses*TokenWidth-1:0]   sb_dep_token = '0;
  logic [Egresses-1:0]              sb_dep_valid = '0;
  logic                             stat_desc;
  logic                             stat_miss;
  logic [3:0]                       scan_out;

  // bookkeeping
  int passed = 0;
  int failed = 0;
  longint takes = 0;
  longint takes_inside = 0;
  int takes_this_reset = 0;
  int ready_edges_this_reset = 0;
  real fall_time = 1.0e30;
  real release_time = 1.0e30;
  string reset_name = "";
  bit reopen_armed = 1'b0;
  bit reopen_core = 1'b0;
  bit reopen_late = 1'b0;
  int reopen_edges = 0;
  bit [2:0] reopen_seen = '0;
  int reopen_worst [3] = '{0, 0, 0};

  ord_port dut (
    .lclk(lclk),
    .lrst_n(lrst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .link_np_ready(link_np_ready),
    .link_cpl_ready(link_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port_index(2'd1),
    .enq_valid(enq_valid),
    .enq_egress(enq_egress),
    .enq_word(enq_word),
    .enq_ready(enq_ready),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_np_ready(1'b1),
    .fab_cpl_ready(1'b1),
    .sb_dep_token(sb_dep_token),
    .sb_dep_valid(sb_dep_valid),
    .cfg_valid(1'b0),
    .cfg_addr(6'd0),
    .cfg_data(32'd0),
    .stat_desc(stat_desc),
    .stat_miss(stat_miss),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  // record one check
  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("%0.3f ns: FAIL %s", $realtime, what);
    end
  endfunction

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

  // a point in a cycle, never on an edge
  function automatic real cycle_point(real period);
    int steps = int'(period * 1000.0);
    return 0.001 * real'(2 + below(steps - 4));
  endfunction

  // clocks
  initial begin
    wait (setup_done);
    #(cycle_point(core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Accumulate edge times in real time, because a half period of 0.49985 ns
  // would otherwise round to 0.5 ns.
  initial begin
    real edge_time;
    wait (setup_done);
    edge_time = $realtime + cycle_point(link_period);
    forever begin
      if (edge_time > $realtime) #(edge_time - $realtime);
      lclk = ~lclk;
      edge_time += link_period / 2.0;
    end
  end

  // top side: skid room, and each posted write departs as it is taken
  always @(posedge core_clk) begin
    enq_ready <= core_rst_n;
    if (!core_rst_n) begin
      sb_dep_valid <= '0;
    end else if (enq_valid && enq_ready) begin
      sb_dep_token[enq_egress*TokenWidth +: TokenWidth] <= enq_word[EnqWidth-1 -: TokenWidth];
      sb_dep_valid[enq_egress] <= 1'b1;
    end
  end

  // classes: 2 in 10 posted, 4 non-posted (one of them class 11), 4 completions
  function automatic logic [DescWidth-1:0] descriptor();
    logic [DescWidth-1:0] word;
    int pick;
    link_random = shuffle(link_random);
    word[63:0] = link_random;
    link_random = shuffle(link_random);
    word[111:64] = link_random[47:0];
    pick = int'(link_random[63:48] % 10);
    if (pick < 2) word[111:110] = 2'b00;
    else if (pick < 5) word[111:110] = 2'b01;
    else if (pick < 6) word[111:110] = 2'b11;
    else word[111:110] = 2'b10;
    return word;
  endfunction

  // link agent: a descriptor in every cycle
  always @(posedge lclk) begin
    logic ready;
    logic np_ready;
    logic cpl_ready;
    bit in_reset;
    bit take;
    ready = link_ready;
    np_ready = link_np_ready;
    cpl_ready = link_cpl_ready;
    in_reset = $realtime > fall_time && $realtime < release_time;
    take = link_valid && ready === 1'b1
           && (link_data[111:110] == 2'b00
               || (link_data[111:110] == 2'b10 && cpl_ready === 1'b1)
               || (link_data[110] && np_ready === 1'b1));

    // takes
    if (checks_on && take) begin
      takes++;
      if (in_reset) begin
        takes_inside++;
        takes_this_reset++;
        $display("%0.3f ns: link took class %b at an edge %0.3f ns after the %s reset fell", $realtime,
                 link_data[111:110], $realtime - fall_time, reset_name);
      end
    end
    if (checks_on && in_reset && {ready, np_ready, cpl_ready} !== 3'b000) ready_edges_this_reset++;

    // reopen
    if (reopen_armed) begin
      reopen_edges++;
      for (int k = 0; k < 3; k++) begin
        if ((k == 0 ? ready : k == 1 ? np_ready : cpl_ready) === 1'b1 && !reopen_seen[k]) begin
          reopen_seen[k] = 1'b1;
          if (reopen_edges > reopen_worst[k]) reopen_worst[k] = reopen_edges;
        end
      end
      if ((!reopen_seen[0] && reopen_edges >= ReopenEdges)
          || (reopen_seen != 3'b111 && reopen_edges >= (reopen_core ? ReopenEdges : CreditEdges))) begin
        reopen_late = 1'b1;
        reopen_armed = 1'b0;
      end else if (reopen_seen == 3'b111) begin
        reopen_armed = 1'b0;
      end
    end

    if (link_valid) link_data <= descriptor();
  end

  task automatic arm_reopen(input bit core);
    reopen_armed = 1'b1;
    reopen_core = core;
    reopen_late = 1'b0;
    reopen_edges = 0;
    reopen_seen = '0;
  endtask

  task automatic judge(input string what, input real offset);
    wait (!reopen_armed);
    $display("%0.3f ns: %s fell %0d ps after an edge, %0d takes inside, readies %b after %0d edges", $realtime, what,
             int'(offset * 1000.0), takes_this_reset, reopen_seen, reopen_edges);
    check(takes_this_reset == 0, $sformatf("%s: %0d takes inside the reset", what, takes_this_reset));
    check(ready_edges_this_reset == 0, $sformatf("%s: readies high at %0d edges inside the reset", what, ready_edges_this_reset));
    check(!reopen_late, $sformatf("%s: readies %b seen high by edge %0d after the release", what, reopen_seen, reopen_edges));
  endtask

  // resets
  task automatic link_reset(input int index);
    real offset = cycle_point(link_period);
    int low_cycles = 16 + below(9);
    takes_this_reset = 0;
    ready_edges_this_reset = 0;
    @(posedge lclk);
    #(offset);
    lrst_n = 1'b0;
    fall_time = $realtime;
    release_time = 1.0e30;
    reset_name = "link";
    repeat (low_cycles) @(posedge lclk);
    #(cycle_point(link_period));
    lrst_n = 1'b1;
    release_time = $realtime;
    arm_reopen(1'b0);
    judge($sformatf("link reset %0d", index), offset);
  endtask

  // A core reset must last 16 pclk cycles of 10 ns at the top.
  task automatic core_reset(input int index);
    real offset = cycle_point(link_period);
    real low_ns = 160.0 + cycle_point(40.0);
    takes_this_reset = 0;
    ready_edges_this_reset = 0;
    @(posedge lclk);
    #(offset);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    release_time = 1.0e30;
    reset_name = "core";
    #(low_ns);
    core_rst_n = 1'b1;
    release_time = $realtime;
    arm_reopen(1'b1);
    judge($sformatf("core reset %0d", index), offset);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'd1000003);
    link_random = shuffle(random_state ^ 64'h9E37_79B9_7F4A_7C15);
    link_period = core_period * FastFactor;
    link_data = descriptor();
    setup_done = 1'b1;
    $display("Seed %0d, core period %0.4f ns, %0d link resets and %0d core resets", seed, core_period, link_resets,
             core_resets);

    // bring-up
    #(200.0);
    core_rst_n = 1'b1;
    lrst_n = 1'b1;
    link_valid = 1'b1;
    arm_reopen(1'b1);
    wait (!reopen_armed);
    check(!reopen_late, $sformatf("bring-up: readies %b seen high by edge %0d", reopen_seen, reopen_edges));
    checks_on = 1'b1;
    repeat (200) @(posedge lclk);

    // link resets, the link faster and slower than core_clk in turn
    for (int i = 0; i < link_resets; i++) begin
      link_period = core_period * ((i % 2 == 0) ? FastFactor : SlowFactor);
      link_reset(i);
      repeat (150 + below(150)) @(posedge lclk);
    end

    // core resets
    for (int i = 0; i < core_resets; i++) begin
      link_period = core_period * ((i % 2 == 0) ? FastFactor : SlowFactor);
      core_reset(i);
      repeat (150 + below(150)) @(posedge lclk);
    end

    check(takes > 1000, $sformatf("only %0d takes in the run", takes));
    $display("Takes %0d, inside a reset %0d, readies seen high at most %0d, %0d and %0d edges after a release", takes,
             takes_inside, reopen_worst[0], reopen_worst[1], reopen_worst[2]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
