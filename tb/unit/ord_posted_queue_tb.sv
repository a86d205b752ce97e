// Posted queue bench

module ord_posted_queue_tb;

  import ord_pkg::*;

  typedef struct {
    logic [WordWidth-1:0] word;
    logic [DescWidth-1:0] desc;
    logic [2:0]           source;
    bit                   bad_a;
    bit                   bad_b;
    int unsigned          serial;
    longint               push_cycle;
  } entry_t;

  logic                 clk;
  logic                 rst_n;
  logic                 test_mode;
  logic [2:0]           station;
  logic                 push_valid;
  logic [WordWidth-1:0] push_word;
  logic                 pop;
  logic                 sched_req;
  logic                 sched_gnt;
  logic                 sched_valid;
  logic [DescWidth-1:0] sched_data;
  logic [2:0]           sched_src;
  logic                 sched_perr;
  logic                 dep_fire;
  logic [1:0]           dep_ingress;
  logic [11:0]          dep_token;
  logic                 perr_a;
  logic                 perr_b;
  logic                 gnt_err;
  logic                 stopped;

  ord_posted_queue dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid),
    .push_word(push_word),
    .pop(pop),
    .sched_req(sched_req),
    .sched_gnt(sched_gnt),
    .sched_valid(sched_valid),
    .sched_data(sched_data),
    .sched_src(sched_src),
    .sched_perr(sched_perr),
    .dep_fire(dep_fire),
    .dep_ingress(dep_ingress),
    .dep_token(dep_token),
    .perr_a(perr_a),
    .perr_b(perr_b),
    .gnt_err(gnt_err),
    .stopped(stopped)
  );

  // track the expected queue
  entry_t      expected[$];
  entry_t      scripted[$];
  longint      cycle;
  int          passed;
  int          failed;
  int unsigned next_serial;
  bit          delivered_serial[int unsigned];
  int          occupancy;
  longint      pushes;
  longint      accepted_grants;
  longint      accepted_cycles[$];
  bit          request_last;
  bit          illegal_grant_last;
  bit          expect_stopped;
  bit          stop_seen;
  bit          dep_fire_last;
  logic [1:0]  dep_ingress_last;
  logic [11:0] dep_token_last;
  int          delivered_count;
  int          lost_count;
  int          latency_min;
  int          latency_max;
  int          head_checks;
  longint      first_valid_cycle;
  longint      last_valid_cycle;
  int          valid_run;
  int          error_limit;
  logic [DescWidth-1:0] data_last;
  logic [2:0]           source_last;

  // set the traffic
  int          push_percent;
  int          grant_percent;
  bit          force_grant;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (error_limit > 0) begin
        error_limit--;
        $display("FAIL %s in cycle %0d", name, cycle);
      end
    end
  endtask

  // build a queue word with good parity unless asked otherwise
  function automatic entry_t make_entry(input int unsigned serial, input bit bad_a, input bit bad_b);
    entry_t               entry;
    logic [DescWidth-1:0] desc;
    logic [1:0]           ingress;
    logic [11:0]          token;
    desc = {$urandom, $urandom, $urandom, $urandom};
    desc[31:0] = serial;
    desc[95:64] = serial;
    ingress = 2'($urandom);
    token = 12'($urandom);
    entry.word[62:0] = desc[62:0];
    entry.word[63] = ^desc[62:0];
    entry.word[112:64] = desc[111:63];
    entry.word[124:113] = token;
    entry.word[126:125] = ingress;
    entry.word[127] = ^entry.word[126:64];
    if (bad_a) begin
      entry.word[63] = ~entry.word[63];
    end
    if (bad_b) begin
      entry.word[127] = ~entry.word[127];
    end
    entry.desc = desc;
    entry.source = station + {1'b0, ingress};
    entry.bad_a = bad_a;
    entry.bad_b = bad_b;
    entry.serial = serial;
    entry.push_cycle = 0;
    return entry;
  endfunction

  // drive the crossbar side and the scheduler in the middle of each cycle
  always @(negedge clk) begin
    entry_t entry;
    push_valid <= 1'b0;
    push_word <= {$urandom, $urandom, $urandom, $urandom};
    sched_gnt <= 1'b0;
    if (rst_n) begin
      if (scripted.size() > 0 && occupancy < 128) begin
        entry = scripted.pop_front();
        push_valid <= 1'b1;
        push_word <= entry.word;
      end else if (push_percent > 0 && occupancy < 128 && $urandom_range(99) < push_percent) begin
        entry = make_entry(next_serial, 1'b0, 1'b0);
        next_serial++;
        push_valid <= 1'b1;
        push_word <= entry.word;
      end
      if (force_grant) begin
        sched_gnt <= 1'b1;
        force_grant = 1'b0;
      end else if (request_last && $urandom_range(99) < grant_percent) begin
        sched_gnt <= 1'b1;
      end
    end
  end

  // follow the queue and check every output at the end of each cycle
  always @(posedge clk) begin
    entry_t entry;
    bit     granted;
    cycle++;

    if (!rst_n) begin
      lost_count += expected.size();
      expected.delete();
      accepted_cycles.delete();
      occupancy = 0;
      pushes = 0;
      accepted_grants = 0;
      request_last = 1'b0;
      illegal_grant_last = 1'b0;
      expect_stopped = 1'b0;
      dep_fire_last = 1'b0;
    end else begin
      // keep control outputs known
      check("control outputs known", !$isunknown({sched_req, sched_valid, sched_perr, pop, perr_a, perr_b,
                                                  gnt_err, stopped, dep_fire}));

      // record grants
      granted = sched_gnt && request_last;
      if (granted) begin
        accepted_grants++;
        accepted_cycles.push_back(cycle);
      end
      check("grant error pulse", gnt_err == illegal_grant_last);

      // take the delivered word
      check("pop with the descriptor", pop == sched_valid);
      if (sched_valid) begin
        check("no grant of an empty queue", expected.size() > 0);
        check("grant to descriptor", accepted_cycles.size() > 0);
        if (expected.size() > 0 && accepted_cycles.size() > 0) begin
          int latency;
          entry = expected.pop_front();
          latency = int'(cycle - accepted_cycles.pop_front());
          latency_min = (delivered_count == 0 || latency < latency_min) ? latency : latency_min;
          latency_max = (delivered_count == 0 || latency > latency_max) ? latency : latency_max;
          check("grant to descriptor is two cycles", latency == 2);
          check("descriptor data", sched_data === entry.desc);
          check("descriptor halves of one word", sched_data[31:0] === sched_data[95:64]);
          check("descriptor written once", !delivered_serial.exists(sched_data[31:0]));
          delivered_serial[sched_data[31:0]] = 1'b1;
          check("ingress switch port", sched_src === entry.source);
          check("descriptor parity flag", sched_perr == (entry.bad_a || entry.bad_b));
          check("parity A pulse", perr_a == entry.bad_a);
          check("parity B pulse", perr_b == entry.bad_b);
          check("departure before the descriptor", dep_fire_last == !entry.bad_b);
          if (!entry.bad_b) begin
            check("departure ingress", dep_ingress_last === entry.word[126:125]);
            check("departure token", dep_token_last === entry.word[124:113]);
          end
          if (entry.bad_b) begin
            expect_stopped = 1'b1;
            stop_seen = 1'b1;
          end
          delivered_count++;
          if (valid_run == 0) begin
            first_valid_cycle = cycle;
          end
          valid_run++;
          last_valid_cycle = cycle;
        end
      end else begin
        check("descriptor registers hold between grants", sched_data === data_last && sched_src === source_last);
        check("no departure without a descriptor", !dep_fire_last);
        check("no parity pulse without a descriptor", !perr_a && !perr_b && !sched_perr);
      end
      check("lane stop level", stopped == expect_stopped);

      // keep requests within what the queue holds
      if (sched_req) begin
        check("request covered by a held word",
              pushes - (accepted_grants - longint'(granted)) - longint'(request_last) >= 1);
        check("no request after a stop", !expect_stopped);
      end

      // check that the head select shows the head word when it is granted
      if (dut.grant && expected.size() > 0) begin
        head_checks++;
        check("head select shows the head", dut.head_word === expected[0].word);
      end

      // record the next words
      occupancy -= int'(pop);
      if (push_valid) begin
        entry = make_entry(0, 1'b0, 1'b0);
        entry.word = push_word;
        entry.desc = {push_word[112:64], push_word[62:0]};
        entry.source = station + {1'b0, push_word[126:125]};
        entry.bad_a = ^push_word[63:0];
        entry.bad_b = ^push_word[127:64];
        entry.push_cycle = cycle;
        expected.push_back(entry);
        pushes++;
        occupancy++;
      end

      illegal_grant_last = sched_gnt && !request_last;
      request_last = sched_req;
      dep_fire_last = dep_fire;
      dep_ingress_last = dep_ingress;
      dep_token_last = dep_token;
    end
    data_last = sched_data;
    source_last = sched_src;
  end

  // scenario helpers, which run just after each clock edge
  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic push_scripted(input bit bad_a, input bit bad_b);
    scripted.push_back(make_entry(next_serial, bad_a, bad_b));
    next_serial++;
  endtask

  task automatic drain(input int limit);
    int waited;
    grant_percent = 100;
    waited = 0;
    while ((expected.size() > 0 || scripted.size() > 0) && waited < limit) begin
      step(1);
      waited++;
    end
    step(4);
    check("queue drained", expected.size() == 0 && scripted.size() == 0);
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  initial begin
    int     words_after_stop;
    int     delivered_before;
    longint push_cycle;
    real    rate;

    error_limit = 20;
    test_mode = 1'b0;
    station = 3'd5;
    push_percent = 0;
    grant_percent = 0;
    force_grant = 1'b0;
    next_serial = 1;
    rst_n = 1'b0;
    push_valid = 1'b0;
    sched_gnt = 1'b0;
    push_word = '0;
    step(5);
    rst_n = 1'b1;
    step(3);

    $display("write into an empty queue");
    grant_percent = 100;
    push_scripted(1'b0, 1'b0);
    push_cycle = cycle + 1;
    while (delivered_count == 0 && cycle < push_cycle + 20) begin
      step(1);
    end
    $display("  push to descriptor %0d cycles", cycle - push_cycle);
    check("push to descriptor is five cycles", cycle - push_cycle == 5);
    check("single word delivered", delivered_count == 1);
    step(5);
    check("idle after the single word", !sched_req && !sched_valid);

    // The grant of the only word comes in the cycle after its request.
    // Pushing the next word from that cycle on makes the write stage hit
    // the read address at the pop or later.
    $display("write on the edge of the last grant");
    for (int offset = -1; offset <= 3; offset++) begin
      grant_percent = 0;
      push_scripted(1'b0, 1'b0);
      while (!sched_req) begin
        step(1);
      end
      grant_percent = 100;
      step(offset + 1);
      push_scripted(1'b0, 1'b0);
      drain(50);
    end

    $display("back-to-back grants for 200 words");
    grant_percent = 0;
    for (int index = 0; index < 128; index++) begin
      push_scripted(1'b0, 1'b0);
    end
    while (scripted.size() > 0) begin
      step(1);
    end
    step(4);
    check("queue full", occupancy == 128);
    for (int index = 0; index < 72; index++) begin
      push_scripted(1'b0, 1'b0);
    end
    valid_run = 0;
    grant_percent = 100;
    while (valid_run < 200 && cycle < 100000) begin
      step(1);
    end
    rate = 200.0 / real'(last_valid_cycle - first_valid_cycle + 1);
    $display("  200 words in %0d cycles", last_valid_cycle - first_valid_cycle + 1);
    $display("FIGURE lane_words_per_cycle %0.3f", rate);
    check("full lane rate", last_valid_cycle - first_valid_cycle + 1 == 200);
    drain(100);

    $display("grants held off");
    grant_percent = 0;
    for (int index = 0; index < 10; index++) begin
      push_scripted(1'b0, 1'b0);
    end
    step(20);
    begin
      int held_requests;
      int held_valids;
      held_requests = 0;
      held_valids = 0;
      repeat (50) begin
        step(1);
        held_requests += int'(sched_req);
        held_valids += int'(sched_valid);
      end
      check("requests go on while grants are held off", held_requests == 50);
      check("no descriptor while grants are held off", held_valids == 0);
    end
    drain(100);

    $display("grant without a request");
    step(3);
    delivered_before = delivered_count;
    force_grant = 1'b1;
    step(6);
    check("grant to an idle lane ignored", delivered_count == delivered_before && expected.size() == 0);
    grant_percent = 0;
    push_scripted(1'b0, 1'b0);
    while (!sched_req) begin
      step(1);
    end
    step(2);
    force_grant = 1'b1;
    step(6);
    check("late grant of a lapsed request ignored", delivered_count == delivered_before && expected.size() == 1);
    drain(50);

    $display("random legal scheduler");
    for (int phase = 0; phase < 8; phase++) begin
      push_percent = $urandom_range(100);
      grant_percent = $urandom_range(100);
      $display("  push %0d%%, grant %0d%%", push_percent, grant_percent);
      step(600);
    end
    push_percent = 0;
    drain(400);

    $display("parity error in SRAM A");
    for (int index = 0; index < 12; index++) begin
      push_scripted(index == 5, 1'b0);
    end
    drain(60);
    push_scripted(1'b0, 1'b0);
    scripted[0].word[40] = ~scripted[0].word[40];
    drain(30);
    check("lane runs after a parity A error", !stopped);

    $display("reset in mid-traffic");
    push_percent = 60;
    grant_percent = 70;
    step(200);
    push_percent = 0;
    apply_reset(6);
    push_scripted(1'b0, 1'b0);
    drain(40);

    $display("parity error in SRAM B");
    grant_percent = 100;
    for (int index = 0; index < 16; index++) begin
      push_scripted(1'b0, index == 8);
    end
    while (!stop_seen && cycle < 100000) begin
      step(1);
    end
    words_after_stop = delivered_count;
    step(60);
    words_after_stop = delivered_count - words_after_stop;
    $display("  %0d words served after the stop, %0d left", words_after_stop, expected.size());
    check("lane stopped", stop_seen && stopped);
    check("granted words still served", words_after_stop <= 2);
    check("words left after the stop", expected.size() == 7 - words_after_stop);

    $display("reset after the stop and first push");
    apply_reset(6);
    check("stop cleared by reset", !stopped);
    push_scripted(1'b0, 1'b0);
    drain(40);

    $display("random traffic with a random station");
    station = 3'($urandom);
    push_percent = 90;
    grant_percent = 90;
    step(1000);
    push_percent = 0;
    drain(400);
    check("every word delivered or lost in a reset", delivered_count + lost_count == int'(next_serial) - 1);

    $display("grant to descriptor %0d to %0d cycles, head shown %0d times",
             latency_min, latency_max, head_checks);
    $display("FIGURE grant_to_valid_cycles %0d", latency_max);
    if (failed != 0) begin
      $error("posted queue bench failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

endmodule
