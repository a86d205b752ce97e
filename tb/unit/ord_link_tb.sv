// Link side and crossing unit bench

`timescale 1ns / 1fs

module ord_link_tb;
  import ord_pkg::*;

  localparam int WaitDepth = 16;
  localparam int Share = WaitDepth / 2;
  localparam int Hold = 8;
  localparam real CoreHalf = 0.5;
  localparam real SlowHalf = 0.5 * (1.0 + 300.0e-6);
  localparam real FastHalf = 0.5 * (1.0 - 300.0e-6);

  typedef struct {
    logic [DescWidth-1:0] data;
    bit                   maybe_lost;
    bit                   must_lose;
  } flight_t;

  // clocks and raw resets
  logic core_clk = 1'b0;
  logic lclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lrst_n = 1'b1;
  real  link_half = SlowHalf;

  // link bus
  logic                 link_valid = 1'b0;
  logic [DescWidth-1:0] link_data = '0;
  logic                 link_ready;
  logic                 link_np_ready;
  logic                 link_cpl_ready;

  // core side
  logic                 fifo_valid;
  logic [DescWidth-1:0] fifo_data;
  logic                 fifo_pop;
  logic                 core_accept = 1'b0;
  logic                 free_np = 1'b0;
  logic                 free_cpl = 1'b0;

  logic link_rst_sync_n;
  logic core_rst_sync_n;

  // stimulus controls
  int  offer_percent = 100;
  int  posted_weight = 2;
  int  np_weight = 1;
  int  cpl_weight = 1;
  int  accept_percent = 100;
  int  free_percent = 100;
  bit  free_np_on = 1'b1;
  bit  free_cpl_on = 1'b1;
  int  hold_percent = 0;

  // bookkeeping
  flight_t              flight[$];
  logic [DescWidth-1:0] held_np[$];
  logic [DescWidth-1:0] held_cpl[$];
  int unsigned serial = 0;
  int passed = 0;
  int failed = 0;
  int taken_total = 0;
  int taken_np_total = 0;
  int taken_cpl_total = 0;
  int taken_posted_total = 0;
  int popped_total = 0;
  int lost_total = 0;
  int link_cycles = 0;
  int ready_low_cycles = 0;
  int link_rst_cycles = 0;
  int core_rst_link_cycles = 0;
  int since_release = -1;
  int release_rise_max = 0;
  int release_rise_last = 0;
  bit awaiting_rise = 1'b0;
  int unsigned first_serial = 0;
  bit first_popped = 1'b1;
  int held_np_peak = 0;
  bit jumps_armed = 1'b0;
  int held_cpl_peak = 0;

  always #(CoreHalf) core_clk = ~core_clk;

  initial begin
    real phase;
    phase = real'($urandom_range(999)) / 1000.0;
    #(phase);
    forever #(link_half) lclk = ~lclk;
  end

  // design under test, wired as in the partition
  ord_rst_sync u_link_rst_sync (
    .clk(lclk),
    .rst_in_n(lrst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b1),
    .rst_out_n(link_rst_sync_n)
  );

  ord_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b1),
    .rst_out_n(core_rst_sync_n)
  );

  ord_link #(.WAIT_DEPTH(WaitDepth)) dut (
    .lclk(lclk),
    .link_rst_n(link_rst_sync_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .link_np_ready(link_np_ready),
    .link_cpl_ready(link_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .free_np(free_np),
    .free_cpl(free_cpl),
    .test_mode(1'b0)
  );

  assign fifo_pop = fifo_valid && core_accept;

  // record one check
  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t: FAIL %s", $realtime, what);
    end
  endfunction

  function automatic logic [1:0] pick_class();
    int draw;
    draw = $urandom_range(posted_weight + np_weight + cpl_weight - 1);
    if (draw < posted_weight) begin
      return ClassPosted;
    end
    if (draw < posted_weight + np_weight) begin
      return $urandom_range(3) == 0 ? 2'b11 : ClassNonPosted;
    end
    return ClassCompletion;
  endfunction

  function automatic logic [DescWidth-1:0] make_descriptor();
    logic [DescWidth-1:0] descriptor;
    descriptor = DescWidth'({$urandom, $urandom, $urandom, $urandom});
    descriptor[111:110] = pick_class();
    descriptor[31:0] = serial;
    serial++;
    return descriptor;
  endfunction

  function automatic int flight_count(input bit want_np);
    int count = 0;
    foreach (flight[i]) begin
      if (want_np ? desc_is_nonposted(flight[i].data) : desc_is_completion(flight[i].data)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Drop what a reset may have lost once the readies are back, because
  // from then on an old descriptor would be a replay.
  function automatic void settle_lost();
    flight_t survivors[$];
    foreach (flight[i]) begin
      if (flight[i].maybe_lost) begin
        lost_total++;
      end else begin
        survivors.push_back(flight[i]);
      end
    end
    flight = survivors;
  endfunction

  // drive the link like the data link layer
  always @(posedge lclk) begin
    bit taken;
    bit resetting;

    link_cycles++;
    if (!link_ready) begin
      ready_low_cycles++;
    end

    taken = link_valid && link_ready
            && (desc_is_posted(link_data)
                || (desc_is_nonposted(link_data) && link_np_ready)
                || (desc_is_completion(link_data) && link_cpl_ready));
    resetting = !lrst_n || !core_rst_n;

    if (taken) begin
      flight_t entry;
      if (desc_is_nonposted(link_data)) begin
        check(flight_count(1'b1) + held_np.size() < Share || resetting, "non-posted taken without credit");
        taken_np_total++;
      end else if (desc_is_completion(link_data)) begin
        check(flight_count(1'b0) + held_cpl.size() < Share || resetting, "completion taken without credit");
        taken_cpl_total++;
      end else begin
        taken_posted_total++;
      end
      entry.data = link_data;
      entry.maybe_lost = resetting;
      entry.must_lose = resetting;
      flight.push_back(entry);
      taken_total++;
    end

    // keep readies low in reset and time their rise
    link_rst_cycles = lrst_n ? 0 : link_rst_cycles + 1;
    core_rst_link_cycles = core_rst_n ? 0 : core_rst_link_cycles + 1;
    if (link_rst_cycles >= 2 || core_rst_link_cycles >= 4) begin
      check(!link_ready && !link_np_ready && !link_cpl_ready, "ready high during reset");
    end
    if (resetting) begin
      since_release = 0;
      awaiting_rise = 1'b1;
    end else if (awaiting_rise) begin
      since_release++;
      if (link_ready) begin
        release_rise_last = since_release;
        if (since_release > release_rise_max) begin
          release_rise_max = since_release;
        end
        check(since_release <= 16, "readies late after reset");
        check(since_release > Hold, "readies early after reset");
        check(taken, "access in the first open cycle not taken");
        first_serial = link_data[31:0];
        first_popped = 1'b0;
        awaiting_rise = 1'b0;
        settle_lost();
      end
    end

    // present the next descriptor
    if (taken || !link_valid || $urandom_range(99) >= hold_percent) begin
      link_valid <= $urandom_range(99) < offer_percent;
      link_data <= make_descriptor();
    end
  end

  // take from the FIFO and free wait entries like the core pipeline
  always @(posedge core_clk) begin
    if (fifo_valid && fifo_pop) begin
      logic [DescWidth-1:0] popped;
      popped = fifo_data;
      popped_total++;
      if (popped[31:0] == first_serial) begin
        first_popped = 1'b1;
      end
      while (flight.size() > 0 && flight[0].data != popped && flight[0].maybe_lost) begin
        void'(flight.pop_front());
        lost_total++;
      end
      if (flight.size() > 0 && flight[0].data == popped) begin
        check(!flight[0].must_lose, $sformatf("descriptor %0d taken in reset reached the core", popped[31:0]));
        void'(flight.pop_front());
      end else begin
        check(1'b0, $sformatf("descriptor %0d out of order, lost or repeated", popped[31:0]));
      end
      if (desc_is_nonposted(popped)) begin
        held_np.push_back(popped);
        check(held_np.size() <= Share, "non-posted wait entries overflow");
      end else if (desc_is_completion(popped)) begin
        held_cpl.push_back(popped);
        check(held_cpl.size() <= Share, "completion wait entries overflow");
      end
    end
    if (held_np.size() > held_np_peak) begin
      held_np_peak = held_np.size();
    end
    if (held_cpl.size() > held_cpl_peak) begin
      held_cpl_peak = held_cpl.size();
    end

    free_np <= 1'b0;
    free_cpl <= 1'b0;
    if (!core_rst_n) begin
      held_np.delete();
      held_cpl.delete();
      core_accept <= 1'b0;
    end else begin
      core_accept <= $urandom_range(99) < accept_percent;
      if (free_np_on && held_np.size() > 0 && $urandom_range(99) < free_percent) begin
        held_np.delete($urandom_range(held_np.size() - 1));
        free_np <= 1'b1;
      end
      if (free_cpl_on && held_cpl.size() > 0 && $urandom_range(99) < free_percent) begin
        held_cpl.delete($urandom_range(held_cpl.size() - 1));
        free_cpl <= 1'b1;
      end
    end
  end

  // mark descriptors that a reset may lose
  always @(negedge lrst_n or negedge core_rst_n) begin
    foreach (flight[i]) begin
      flight[i].maybe_lost = 1'b1;
    end
  end

  // A Gray value may jump by more than one bit only once the side that
  // samples it has been closed for two of its cycles, since a synchronizer
  // could catch any mix and the reset itself may take a cycle more.
  function automatic void check_jump(input logic [4:0] previous, input logic [4:0] current,
                                     input int far_closed_cycles, input string what);
    if (jumps_armed && !$isunknown(previous) && $countones(previous ^ current) > 1) begin
      check(far_closed_cycles >= 2, {what, " jumped while the far side was open"});
    end
  endfunction

  int link_closed_cycles = 0;
  int core_closed_cycles = 0;

  always @(posedge lclk) begin
    link_closed_cycles = dut.link_closed === 1'b1 ? link_closed_cycles + 1 : 0;
  end

  always @(posedge core_clk) begin
    core_closed_cycles = dut.core_closed === 1'b1 ? core_closed_cycles + 1 : 0;
  end

  logic [4:0] write_gray_last;
  logic [4:0] read_gray_last;
  logic [3:0] np_freed_gray_last;
  logic [3:0] cpl_freed_gray_last;

  always @(dut.u_fifo.write_gray) begin
    check_jump(write_gray_last, dut.u_fifo.write_gray, core_closed_cycles, "write pointer");
    write_gray_last = dut.u_fifo.write_gray;
  end

  always @(dut.u_fifo.read_gray) begin
    check_jump(read_gray_last, dut.u_fifo.read_gray, link_closed_cycles, "read pointer");
    read_gray_last = dut.u_fifo.read_gray;
  end

  always @(dut.u_credit.np_freed_gray) begin
    check_jump(5'(np_freed_gray_last), 5'(dut.u_credit.np_freed_gray), link_closed_cycles, "non-posted freed count");
    np_freed_gray_last = dut.u_credit.np_freed_gray;
  end

  always @(dut.u_credit.cpl_freed_gray) begin
    check_jump(5'(cpl_freed_gray_last), 5'(dut.u_credit.cpl_freed_gray), link_closed_cycles, "completion freed count");
    cpl_freed_gray_last = dut.u_credit.cpl_freed_gray;
  end

  task automatic link_wait(input int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  // wait until the FIFO and the core model are quiet
  task automatic drain();
    int saved_offer;
    saved_offer = offer_percent;
    offer_percent = 0;
    link_wait(40);
    offer_percent = saved_offer;
  endtask

  task automatic reset_link(input int cycles);
    @(negedge lclk);
    lrst_n = 1'b0;
    link_wait(cycles);
    @(negedge lclk);
    lrst_n = 1'b1;
  endtask

  // Assert the link reset so that its copy leaves on a link edge less than
  // the clock offset after a core edge. The pointer of the descriptor taken
  // in that cycle then reaches the core on the same core edge as the reset.
  task automatic reset_link_on_race(input int cycles);
    real next_edge;
    real offset;
    forever begin
      @(posedge lclk);
      next_edge = $realtime + 2.0 * link_half - CoreHalf;
      offset = next_edge - $floor(next_edge);
      if (offset > 0.0 && offset < 2.0 * (CoreHalf - link_half)) begin
        break;
      end
    end
    @(negedge lclk);
    lrst_n = 1'b0;
    link_wait(cycles);
    @(negedge lclk);
    lrst_n = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Stop freeing one class and offer only it until the readies stay low,
  // then the core must hold exactly the class's credit.
  task automatic exhaust(input bit want_np, input string when);
    int held;
    posted_weight = 0;
    np_weight = want_np ? 1 : 0;
    cpl_weight = want_np ? 0 : 1;
    offer_percent = 100;
    if (want_np) begin
      free_np_on = 1'b0;
    end else begin
      free_cpl_on = 1'b0;
    end
    link_wait(60);
    held = want_np ? held_np.size() : held_cpl.size();
    check(held == Share, $sformatf("%s %s credit gave %0d entries, not %0d", when,
          want_np ? "non-posted" : "completion", held, Share));
    check(want_np ? !link_np_ready : !link_cpl_ready, "class ready high with the credit used");
    free_np_on = 1'b1;
    free_cpl_on = 1'b1;
    posted_weight = 2;
    np_weight = 1;
    cpl_weight = 1;
  endtask

  // measure one descriptor through the empty FIFO
  task automatic round_trip();
    int start;
    int trip;
    offer_percent = 0;
    link_wait(40);
    check(dut.u_port.rows_held == 0, "FIFO not empty before the round trip");
    @(negedge lclk);
    link_valid = 1'b1;
    link_data = make_descriptor();
    link_data[111:110] = ClassPosted;
    start = link_cycles;
    @(posedge lclk);
    #0.1;
    link_valid = 1'b0;
    while (dut.u_port.rows_held != 0 || dut.u_port.write_valid) begin
      @(posedge lclk);
      #0.1;
    end
    trip = link_cycles - start;
    $display("FIFO round trip: %0d link cycles from the take until the row is free again", trip);
    check(trip <= 11, "round trip longer than the FIFO covers");
    offer_percent = 100;
  endtask

  // stream posted writes at full rate
  task automatic stream(input real half, input int cycles, input string name);
    int start_cycles;
    int start_taken;
    int start_low;
    int low;
    int taken;
    link_half = half;
    posted_weight = 1;
    np_weight = 0;
    cpl_weight = 0;
    offer_percent = 100;
    accept_percent = 100;
    link_wait(50);
    start_cycles = link_cycles;
    start_taken = taken_posted_total;
    start_low = ready_low_cycles;
    link_wait(cycles);
    low = ready_low_cycles - start_low;
    taken = taken_posted_total - start_taken;
    $display("%s: %0d taken in %0d link cycles, ready low in %0d", name, taken,
             link_cycles - start_cycles, low);
    if (half > CoreHalf) begin
      check(low == 0, "ready dropped with the link slower than the core");
    end else begin
      check(real'(low) <= real'(cycles) * 300.0e-6 + 2.0, "ready dropped more than the clock offset needs");
    end
    posted_weight = 2;
    np_weight = 1;
    cpl_weight = 1;
  endtask

  // measure one class against its credit loop
  task automatic class_rate(input bit want_np);
    int start;
    int start_taken;
    real rate;
    posted_weight = 0;
    np_weight = want_np ? 1 : 0;
    cpl_weight = want_np ? 0 : 1;
    offer_percent = 100;
    link_wait(50);
    start = link_cycles;
    start_taken = want_np ? taken_np_total : taken_cpl_total;
    link_wait(2000);
    rate = real'((want_np ? taken_np_total : taken_cpl_total) - start_taken) / real'(link_cycles - start);
    $display("%s alone: %0.3f per link cycle with %0d credits and frees one cycle after the pop",
             want_np ? "non-posted" : "completion", rate, Share);
    check(rate > 0.5, "class rate below its credit loop");
    posted_weight = 2;
    np_weight = 1;
    cpl_weight = 1;
  endtask

  // One reset alone in mid-traffic. The data link layer presents a posted
  // write in every cycle around the release, so that the first open cycle
  // carries an access. With full credit no entry is freed before the
  // checks. With frees at opening the held entries are freed one per cycle
  // from 8 core cycles after the release, across the cycle in which the
  // core side opens.
  task automatic reset_alone(input bit link_side, input bit full, input bit race,
                             input bit free_at_open, input string name);
    int before_lost;
    int before_popped;
    before_lost = lost_total;
    before_popped = popped_total;
    offer_percent = 90;
    accept_percent = 80;
    free_percent = 40;
    if (full || free_at_open) begin
      free_np_on = 1'b0;
      free_cpl_on = 1'b0;
    end
    link_wait(100 + $urandom_range(60));
    $display("%s: %0d descriptors in flight, %0d non-posted and %0d completions held",
             name, flight.size(), held_np.size(), held_cpl.size());
    if (race) begin
      offer_percent = 100;
      accept_percent = 100;
      reset_link_on_race(16 + $urandom_range(8));
    end else if (link_side) begin
      reset_link(16 + $urandom_range(8));
    end else begin
      reset_core(170 + $urandom_range(20));
    end
    if (free_at_open) begin
      repeat (8) @(posedge core_clk);
      free_percent = 100;
      free_np_on = 1'b1;
      free_cpl_on = 1'b1;
    end
    offer_percent = 100;
    posted_weight = 1;
    np_weight = 0;
    cpl_weight = 0;
    link_wait(30);
    check(!awaiting_rise, "readies never rose after reset");
    posted_weight = 2;
    np_weight = 1;
    cpl_weight = 1;
    offer_percent = 90;
    link_wait(100);
    check(first_popped, "first access after reset never reached the core");
    check(popped_total > before_popped, "no traffic after reset");
    $display("%s: %0d descriptors lost in the FIFO, readies back after %0d link cycles",
             name, lost_total - before_lost, release_rise_last);

    // check that entries held across the reset keep their credit
    accept_percent = 100;
    if (full) begin
      exhaust(1'b1, name);
      exhaust(1'b0, name);
    end
    free_percent = 100;
    drain();
    exhaust(1'b1, name);
    exhaust(1'b0, name);
    drain();
  endtask

  initial begin
    int runs;
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 3;
    end

    $timeformat(-9, 1, " ns", 0);
    $display("Starting with both resets");
    #0.2;
    core_rst_n = 1'b0;
    lrst_n = 1'b0;
    link_wait(200);
    jumps_armed = 1'b1;
    core_rst_n = 1'b1;
    lrst_n = 1'b1;
    link_wait(40);
    check(link_ready && link_np_ready && link_cpl_ready, "readies low after the first reset");

    $display("Round trip");
    round_trip();

    $display("Streaming with the link clock slow and fast");
    stream(SlowHalf, 4000, "link 300 ppm slow");
    stream(FastHalf, 45000, "link 300 ppm fast");
    link_half = SlowHalf;

    $display("Random stalls, with refused descriptors presented again");
    accept_percent = 50;
    free_percent = 30;
    hold_percent = 50;
    link_wait(3000);
    accept_percent = 100;
    free_percent = 100;
    hold_percent = 0;
    drain();

    $display("Class rates and credit exhaustion");
    class_rate(1'b1);
    class_rate(1'b0);
    drain();
    exhaust(1'b1, "idle");
    exhaust(1'b0, "idle");
    drain();

    $display("Non-posted blocked while completions and posted writes flow");
    free_np_on = 1'b0;
    posted_weight = 2;
    np_weight = 1;
    cpl_weight = 1;
    begin
      int cpl_before;
      int posted_before;
      link_wait(200);
      cpl_before = taken_cpl_total;
      posted_before = taken_posted_total;
      link_wait(500);
      check(taken_cpl_total - cpl_before > 50, "completions blocked by non-posted credit");
      check(taken_posted_total - posted_before > 100, "posted writes blocked by non-posted credit");
      check(held_np.size() == Share, "non-posted credit not used up");
    end
    free_np_on = 1'b1;
    drain();

    for (int run = 0; run < runs; run++) begin
      link_half = run % 2 == 0 ? FastHalf : SlowHalf;
      reset_alone(1'b1, 1'b0, 1'b0, 1'b0, $sformatf("link reset %0d", run));
      reset_alone(1'b0, 1'b0, 1'b0, 1'b0, $sformatf("core reset %0d", run));
      reset_alone(1'b1, 1'b1, 1'b0, 1'b0, $sformatf("link reset with full credit %0d", run));
      reset_alone(1'b0, 1'b1, 1'b0, 1'b0, $sformatf("core reset with full credit %0d", run));
      reset_alone(1'b1, 1'b0, 1'b0, 1'b1, $sformatf("link reset with frees at opening %0d", run));
    end

    $display("Link reset racing the core clock");
    link_half = FastHalf;
    reset_alone(1'b1, 1'b0, 1'b1, 1'b0, "link reset on the race");

    $display("Final traffic");
    offer_percent = 100;
    link_wait(1000);
    drain();
    check(flight.size() == 0, "descriptors left in flight");

    $display("Taken %0d (posted %0d, non-posted %0d, completions %0d), popped %0d, lost in resets %0d",
             taken_total, taken_posted_total, taken_np_total, taken_cpl_total, popped_total, lost_total);
    $display("Readies rose at most %0d link cycles after a reset ended", release_rise_max);
    $display("Peak wait entries: non-posted %0d, completions %0d", held_np_peak, held_cpl_peak);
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
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
