// Core pipeline unit bench

`timescale 1ns / 1ps

module ord_core_pipe_tb;
  import ord_pkg::*;

  parameter int WAIT_DEPTH = 16;
  localparam int Credits = WAIT_DEPTH / 2;
  localparam int Serials = 65536;

  typedef enum int {FabricLegal, FabricTurns, FabricAlternate, FabricRandom, FabricNpBlocked, FabricOpen} fabric_mode_t;

  typedef struct {
    logic                 valid;
    logic [DescWidth-1:0] desc;
    logic [2:0]           egress;
    logic                 miss;
  } stage_t;

  typedef struct {
    logic [DescWidth-1:0]  desc;
    logic [2:0]            egress;
    logic [TokenWidth-1:0] barrier;
    logic                  barrier_valid;
    logic                  released;
  } entry_t;

  typedef struct {
    int cycle;
    int serial;
    int token;
  } posted_t;

  // clock and reset
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;

  // ports
  logic                           test_mode = 1'b0;
  logic                           fifo_valid = 1'b0;
  logic [DescWidth-1:0]           fifo_data = '0;
  logic                           fifo_pop;
  logic [1:0]                     port_index = 2'd0;
  logic                           enq_valid;
  logic [2:0]                     enq_egress;
  logic [EnqWidth-1:0]            enq_word;
  logic                           enq_ready = 1'b0;
  logic                           fab_valid;
  logic [DescWidth-1:0]           fab_data;
  logic                           fab_np_ready = 1'b0;
  logic                           fab_cpl_ready = 1'b0;
  logic [Egresses*TokenWidth-1:0] sb_dep_token = '0;
  logic [Egresses-1:0]            sb_dep_valid = '0;
  logic                           cfg_valid = 1'b0;
  logic [5:0]                     cfg_addr = '0;
  logic [31:0]                    cfg_data = '0;
  logic                           stat_desc;
  logic                           stat_miss;
  logic                           free_np;
  logic                           free_cpl;

  ord_core_pipe #(
    .WAIT_DEPTH(WAIT_DEPTH)
  ) dut (
    .core_clk,
    .rst_n,
    .test_mode,
    .fifo_valid,
    .fifo_data,
    .fifo_pop,
    .port_index,
    .enq_valid,
    .enq_egress,
    .enq_word,
    .enq_ready,
    .fab_valid,
    .fab_data,
    .fab_np_ready,
    .fab_cpl_ready,
    .sb_dep_token,
    .sb_dep_valid,
    .cfg_valid,
    .cfg_addr,
    .cfg_data,
    .stat_desc,
    .stat_miss,
    .free_np,
    .free_cpl
  );

  // stimulus policy
  int           generate_percent = 90;
  int           offer_percent = 90;
  int           posted_weight = 2;
  int           np_weight = 1;
  int           cpl_weight = 1;
  int           id_percent = 25;
  int           hit_percent = 85;
  int           focus_egress = -1;
  int           enq_ready_percent = 80;
  int           depart_percent = 70;
  int           cfg_percent = 0;
  fabric_mode_t fabric_mode = FabricLegal;
  bit           generate_on = 1'b1;
  bit           reset_active = 1'b1;
  logic [37:0]  cfg_pending [$];

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  // model configuration copy
  logic [43:0] model_window_base [8];
  logic [43:0] model_window_limit [8];
  logic        model_window_enable [8];
  logic [7:0]  model_bus_base [8];
  logic [7:0]  model_bus_limit [8];
  logic        model_bus_enable [8];
  logic [2:0]  model_station;
  logic [2:0]  model_default;

  // model pipeline and wait queue
  stage_t                model_c1;
  stage_t                model_c2;
  stage_t                model_c3;
  logic                  model_enq_valid;
  logic [2:0]            model_enq_egress;
  logic [EnqWidth-1:0]   model_enq_word;
  logic [TokenWidth-1:0] model_last_token [8];
  logic                  model_last_valid [8];
  entry_t                model_wait [$];
  logic                  model_fab_valid;
  logic [DescWidth-1:0]  model_fab_data;
  logic                  model_fab_np;
  logic                  model_free_np;
  logic                  model_free_cpl;
  logic                  model_stat_desc;
  logic                  model_stat_miss;
  logic                  model_pop;

  // link side and top side stand-ins
  logic [DescWidth-1:0] source [$];
  int                   held_np = 0;
  int                   held_cpl = 0;
  posted_t              departing [8][$];
  int                   departed [8];
  int                   enq_count [8];
  int                   routed_posted [8];
  bit                   previous_np_ready = 1'b0;
  bit                   previous_cpl_ready = 1'b0;
  bit                   previous_np_take = 1'b0;
  bit                   previous_cpl_take = 1'b0;
  int                   previous_departed [8];
  int                   next_serial = 0;

  // per-descriptor records
  logic [2:0] serial_egress [Serials];
  int         serial_required [Serials];
  bit         serial_issued [Serials];
  bit         serial_seen [Serials];
  bit         serial_lost [Serials];
  int         last_fab_serial [2][8];
  int         np_taken = 0;
  int         cpl_taken = 0;
  int         posted_taken = 0;
  int         misses_seen = 0;
  int         own_hits = 0;

  // Draw pseudo-random numbers the same way in every simulator
  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int below(input int limit);
    return int'(rand32() % $unsigned(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic int serial_of(input logic [DescWidth-1:0] desc);
    return int'(desc[43:28]);
  endfunction

  function automatic bit is_np(input logic [DescWidth-1:0] desc);
    return desc[110];
  endfunction

  function automatic bit is_posted(input logic [DescWidth-1:0] desc);
    return desc[111:110] == 2'b00;
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Route by the lowest hit, sending misses and own-egress hits to DEFAULT
  task automatic route(input logic [DescWidth-1:0] desc, output logic [2:0] egress, output logic miss);
    logic [7:0] hit;
    logic [2:0] lowest;
    logic [2:0] own;
    bit         any;
    for (int w = 0; w < 8; w++) begin
      if (desc[109]) begin
        hit[w] = model_bus_enable[w] && desc[59:52] >= model_bus_base[w] && desc[59:52] <= model_bus_limit[w];
      end else begin
        hit[w] = model_window_enable[w] && desc[107:64] >= model_window_base[w] && desc[107:64] <= model_window_limit[w];
      end
    end
    any = 1'b0;
    lowest = '0;
    for (int w = 7; w >= 0; w--) begin
      if (hit[w]) begin
        any = 1'b1;
        lowest = 3'(w);
      end
    end
    own = model_station + 3'(port_index);
    miss = !any || lowest == own;
    if (any && lowest == own) begin
      own_hits++;
    end
    egress = miss ? model_default : lowest;
  endtask

  // Apply a configuration word to the model copy
  task automatic model_cfg(input logic [5:0] addr, input logic [31:0] data);
    int w;
    w = int'(addr[4:2]);
    if (addr < 6'd32) begin
      case (addr[1:0])
        2'd0: model_window_base[w][31:0] = data;
        2'd1: begin
          model_window_base[w][43:32] = data[11:0];
          model_window_enable[w] = data[31];
        end
        2'd2: model_window_limit[w][31:0] = data;
        default: model_window_limit[w][43:32] = data[11:0];
      endcase
    end else if (addr < 6'd40) begin
      w = int'(addr - 6'd32);
      model_bus_base[w] = data[7:0];
      model_bus_limit[w] = data[15:8];
      model_bus_enable[w] = data[31];
    end else if (addr == 6'd40) begin
      model_station = data[2:0];
      model_default = data[6:4];
    end
  endtask

  // Clear the model as a core reset does
  task automatic model_reset();
    for (int w = 0; w < 8; w++) begin
      model_window_base[w] = '0;
      model_window_limit[w] = '0;
      model_window_enable[w] = 1'b0;
      model_bus_base[w] = '0;
      model_bus_limit[w] = '0;
      model_bus_enable[w] = 1'b0;
      model_last_token[w] = '0;
      model_last_valid[w] = 1'b0;
    end
    model_station = '0;
    model_default = '0;
    model_c1.valid = 1'b0;
    model_c2.valid = 1'b0;
    model_c3.valid = 1'b0;
    model_enq_valid = 1'b0;
    model_wait.delete();
    model_fab_valid = 1'b0;
    model_fab_np = 1'b0;
    model_free_np = 1'b0;
    model_free_cpl = 1'b0;
    model_stat_desc = 1'b0;
    model_stat_miss = 1'b0;
  endtask

  // Step the model through one clock edge with this cycle's inputs
  task automatic model_step();
    bit     stall;
    bit     take;
    int     np_index;
    int     cpl_index;
    int     offered_index;
    bit     choose_np;
    bit     choose_cpl;
    stage_t routed;
    logic [TokenWidth-1:0] token;
    logic [TokenWidth-1:0] distance;
    entry_t entry;

    if (!rst_n) begin
      model_reset();
      model_pop = 1'b0;
      return;
    end

    stall = model_enq_valid && !enq_ready;
    model_pop = fifo_valid && !stall;

    // Choose the next offer and release entries
    offered_index = -1;
    for (int i = 0; i < model_wait.size(); i++) begin
      if (model_fab_valid && serial_of(model_wait[i].desc) == serial_of(model_fab_data)) begin
        offered_index = i;
      end
    end
    take = model_fab_valid && (model_fab_np ? fab_np_ready : fab_cpl_ready);
    np_index = -1;
    cpl_index = -1;
    for (int i = model_wait.size() - 1; i >= 0; i--) begin
      if (model_wait[i].released && i != offered_index) begin
        if (is_np(model_wait[i].desc)) begin
          np_index = i;
        end else begin
          cpl_index = i;
        end
      end
    end
    choose_np = fab_np_ready && np_index >= 0 && (!fab_cpl_ready || cpl_index < 0 || np_index < cpl_index);
    choose_cpl = fab_cpl_ready && cpl_index >= 0 && !choose_np;
    model_free_np = take && model_fab_np;
    model_free_cpl = take && !model_fab_np;
    model_fab_valid = choose_np || choose_cpl;
    model_fab_np = choose_np;
    if (choose_np) begin
      model_fab_data = model_wait[np_index].desc;
    end else if (choose_cpl) begin
      model_fab_data = model_wait[cpl_index].desc;
    end

    for (int i = 0; i < model_wait.size(); i++) begin
      distance = sb_dep_token[12*model_wait[i].egress +: 12] - model_wait[i].barrier;
      if (!model_wait[i].barrier_valid || (sb_dep_valid[model_wait[i].egress] && !distance[11])) begin
        model_wait[i].released = 1'b1;
      end
    end
    if (take) begin
      model_wait.delete(offered_index);
    end

    // Advance the pipeline
    model_stat_desc = model_pop;
    model_stat_miss = !stall && model_c3.valid && model_c3.miss;
    if (!stall) begin
      model_enq_valid = model_c3.valid && is_posted(model_c3.desc);
      if (model_c3.valid) begin
        if (is_posted(model_c3.desc)) begin
          token = model_last_valid[model_c3.egress] ? model_last_token[model_c3.egress] + 1'b1 : '0;
          model_last_token[model_c3.egress] = token;
          model_last_valid[model_c3.egress] = 1'b1;
          model_enq_egress = model_c3.egress;
          model_enq_word = {token, model_c3.desc};
        end else begin
          entry.desc = model_c3.desc;
          entry.egress = model_c3.egress;
          entry.barrier = model_last_token[model_c3.egress];
          entry.barrier_valid = model_last_valid[model_c3.egress];
          entry.released = !model_last_valid[model_c3.egress];
          model_wait.push_back(entry);
        end
      end
      model_c3 = model_c2;
      routed = model_c1;
      if (model_c1.valid) begin
        route(model_c1.desc, routed.egress, routed.miss);
        serial_egress[serial_of(model_c1.desc)] = routed.egress;
        if (is_posted(model_c1.desc)) begin
          routed_posted[routed.egress]++;
        end else begin
          serial_required[serial_of(model_c1.desc)] = routed_posted[routed.egress];
        end
      end
      model_c2 = routed;
      model_c1.valid = fifo_valid;
      model_c1.desc = fifo_data;
    end

    if (cfg_valid) begin
      model_cfg(cfg_addr, cfg_data);
    end
  endtask

  // Compare the outputs with the model
  task automatic compare_outputs();
    check(enq_valid === model_enq_valid, $sformatf("enq_valid %b, model %b", enq_valid, model_enq_valid));
    if (model_enq_valid) begin
      check(enq_egress === model_enq_egress, $sformatf("enq_egress %0d, model %0d", enq_egress, model_enq_egress));
      check(enq_word === model_enq_word, $sformatf("enq_word %h, model %h", enq_word, model_enq_word));
    end
    check(fab_valid === model_fab_valid, $sformatf("fab_valid %b, model %b", fab_valid, model_fab_valid));
    if (model_fab_valid) begin
      check(fab_data === model_fab_data, $sformatf("fab_data serial %0d, model serial %0d", serial_of(fab_data), serial_of(model_fab_data)));
    end
    check(free_np === model_free_np && free_cpl === model_free_cpl,
          $sformatf("free %b%b, model %b%b", free_np, free_cpl, model_free_np, model_free_cpl));
    check(stat_desc === model_stat_desc && stat_miss === model_stat_miss,
          $sformatf("stat %b%b, model %b%b", stat_desc, stat_miss, model_stat_desc, model_stat_miss));
  endtask

  always @(posedge core_clk) begin
    if (rst_n) begin
      check(fifo_pop === model_pop, $sformatf("fifo_pop %b, model %b", fifo_pop, model_pop));
    end
  end

  // Make a descriptor for the current configuration
  function automatic logic [DescWidth-1:0] make_desc(input logic [1:0] class_code);
    logic [127:0]         desc;
    logic [43:0]          span;
    logic [43:0]          megabyte;
    logic [7:0]           bus;
    int                   w;
    for (int k = 0; k < 4; k++) begin
      desc[32*k +: 32] = rand32();
    end
    desc[111:110] = class_code;
    desc[109] = chance(id_percent);
    w = (focus_egress >= 0 && chance(90)) ? focus_egress : below(8);
    if (desc[109]) begin
      bus = 8'(rand32());
      if (chance(hit_percent) && model_bus_limit[w] >= model_bus_base[w]) begin
        bus = model_bus_base[w] + 8'(below(int'(model_bus_limit[w] - model_bus_base[w]) + 1));
      end
      desc[59:52] = bus;
    end else begin
      megabyte[31:0] = rand32();
      megabyte[43:32] = 12'(rand32());
      if (chance(hit_percent) && model_window_limit[w] >= model_window_base[w]) begin
        span = model_window_limit[w] - model_window_base[w];
        megabyte = model_window_base[w] + ((span > 44'hffff) ? 44'(below(65536)) : 44'(rand32() % (32'(span) + 1)));
      end
      desc[107:64] = megabyte;
    end
    desc[43:28] = 16'(next_serial);
    return desc[DescWidth-1:0];
  endfunction

  // Offer new descriptors within the credits of their class
  task automatic drive_source();
    int          pick;
    int          total;
    logic [1:0]  class_code;
    logic [DescWidth-1:0] desc;
    if (generate_on && !reset_active && source.size() < 12 && next_serial < Serials - 1 && chance(generate_percent)) begin
      total = posted_weight + (held_np < Credits ? np_weight : 0) + (held_cpl < Credits ? cpl_weight : 0);
      if (total > 0) begin
        pick = below(total);
        if (pick < posted_weight) begin
          class_code = 2'b00;
        end else if (pick < posted_weight + ((held_np < Credits) ? np_weight : 0)) begin
          class_code = chance(20) ? 2'b11 : 2'b01;
          held_np++;
        end else begin
          class_code = 2'b10;
          held_cpl++;
        end
        desc = make_desc(class_code);
        serial_issued[next_serial] = 1'b1;
        next_serial++;
        source.push_back(desc);
      end
    end
    fifo_valid = source.size() > 0 && chance(offer_percent);
    fifo_data = source.size() > 0 ? source[0] : '0;
  endtask

  // Drive the fabric readies
  task automatic drive_fabric();
    case (fabric_mode)
      FabricAlternate: begin
        fab_np_ready = cycle[0];
        fab_cpl_ready = !cycle[0];
      end
      FabricRandom: begin
        fab_np_ready = chance(50);
        fab_cpl_ready = chance(50);
      end
      FabricOpen: begin
        fab_np_ready = 1'b1;
        fab_cpl_ready = 1'b1;
      end
      FabricTurns: begin
        // Serve one class at a time and hand over after each transfer
        if (previous_np_ready && !previous_np_take) begin
          fab_np_ready = 1'b1;
          fab_cpl_ready = 1'b0;
        end else if (previous_cpl_ready && !previous_cpl_take) begin
          fab_np_ready = 1'b0;
          fab_cpl_ready = 1'b1;
        end else begin
          fab_np_ready = !previous_np_ready;
          fab_cpl_ready = previous_np_ready;
        end
      end
      default: begin
        // Keep a raised ready until its class transfers
        fab_np_ready = (previous_np_ready && !previous_np_take) || chance(40);
        fab_cpl_ready = (previous_cpl_ready && !previous_cpl_take) || chance(40);
        if (fabric_mode == FabricNpBlocked) begin
          fab_np_ready = 1'b0;
        end
      end
    endcase
  endtask

  // Drive the departed tokens from the posted words taken
  task automatic drive_scoreboard();
    posted_t word;
    for (int e = 0; e < 8; e++) begin
      previous_departed[e] = departed[e];
      if (departing[e].size() > 0 && cycle - departing[e][0].cycle >= 3 && chance(depart_percent)) begin
        word = departing[e].pop_front();
        check(word.token == (departed[e] % 4096), $sformatf("egress %0d departs token %0d, expected %0d", e, word.token, departed[e] % 4096));
        departed[e]++;
      end
      // Leave junk in the token while it is not valid
      sb_dep_valid[e] = departed[e] > 0;
      sb_dep_token[12*e +: 12] = departed[e] > 0 ? 12'(departed[e] - 1) : 12'(rand32());
    end
  endtask

  // Check what the outputs do at this clock edge
  task automatic watch_outputs();
    posted_t word;
    int      serial;
    bit      np_class;
    if (!rst_n) begin
      return;
    end

    // Take posted words
    if (enq_valid && enq_ready) begin
      serial = serial_of(enq_word[DescWidth-1:0]);
      check(is_posted(enq_word[DescWidth-1:0]), "non-posted word on enq");
      check(!serial_seen[serial] && serial_issued[serial], $sformatf("serial %0d on enq twice or never issued", serial));
      check(enq_word[123:112] == 12'(enq_count[enq_egress]),
            $sformatf("egress %0d token %0d, expected %0d", enq_egress, enq_word[123:112], enq_count[enq_egress] % 4096));
      serial_seen[serial] = 1'b1;
      enq_count[enq_egress]++;
      posted_taken++;
      word.cycle = cycle;
      word.serial = serial;
      word.token = int'(enq_word[123:112]);
      departing[enq_egress].push_back(word);
    end

    // Check requests and completions
    if (fab_valid) begin
      serial = serial_of(fab_data);
      np_class = is_np(fab_data);
      check(!is_posted(fab_data), "posted word on fab");
      check(np_class ? previous_np_ready : previous_cpl_ready, $sformatf("serial %0d offered without its ready in the cycle before", serial));
      check(previous_departed[serial_egress[serial]] >= serial_required[serial],
            $sformatf("serial %0d offered before %0d writes to egress %0d left (%0d)", serial,
                      serial_required[serial], serial_egress[serial], previous_departed[serial_egress[serial]]));
      if (np_class ? fab_np_ready : fab_cpl_ready) begin
        check(!serial_seen[serial] && serial_issued[serial], $sformatf("serial %0d on fab twice or never issued", serial));
        check(serial > last_fab_serial[np_class][serial_egress[serial]],
              $sformatf("serial %0d passes serial %0d of its class and egress", serial, last_fab_serial[np_class][serial_egress[serial]]));
        last_fab_serial[np_class][serial_egress[serial]] = serial;
        serial_seen[serial] = 1'b1;
        if (np_class) begin
          np_taken++;
        end else begin
          cpl_taken++;
        end
      end
    end
    previous_np_take = fab_valid && is_np(fab_data) && fab_np_ready;
    previous_cpl_take = fab_valid && !is_np(fab_data) && fab_cpl_ready;
    previous_np_ready = fab_np_ready;
    previous_cpl_ready = fab_cpl_ready;

    // Return credits
    if (free_np) begin
      held_np--;
    end
    if (free_cpl) begin
      held_cpl--;
    end
    check(held_np >= 0 && held_cpl >= 0, "credit returned twice");
    if (stat_miss) begin
      misses_seen++;
    end

    // Pop the FIFO head by the rule that fifo_pop is checked against
    if (fifo_valid && !(enq_valid && !enq_ready)) begin
      void'(source.pop_front());
    end
  endtask

  // Make a configuration word that the bench can route against
  function automatic logic [31:0] cfg_word(input logic [5:0] addr);
    logic [31:0] data;
    int          w;
    data = rand32();
    w = int'(addr[4:2]);
    if (addr < 6'd32) begin
      case (addr[1:0])
        2'd0: data = 32'(w * 32'h1000 + below(32'h400));
        2'd1: begin
          data[31] = chance(90);
          data[11:0] = chance(80) ? 12'h000 : 12'(below(4));
        end
        2'd2: data = 32'(w * 32'h1000 + 32'h400 + below(32'h1400));
        default: data[11:0] = chance(80) ? 12'h000 : 12'(below(4));
      endcase
    end else if (addr < 6'd40) begin
      w = int'(addr - 6'd32);
      data[7:0] = 8'(w * 32 + below(8));
      data[15:8] = 8'(w * 32 + 8 + below(40));
      data[31] = chance(90);
    end
    return data;
  endfunction

  task automatic drive_cfg();
    cfg_valid = 1'b0;
    if (cfg_pending.size() > 0) begin
      cfg_valid = 1'b1;
      {cfg_addr, cfg_data} = cfg_pending.pop_front();
    end else if (cfg_percent > 0 && chance(cfg_percent)) begin
      cfg_valid = 1'b1;
      cfg_addr = 6'(below(41));
      cfg_data = cfg_word(cfg_addr);
    end
  endtask

  // Run one clock cycle of bench and model
  task automatic run_cycle();
    @(negedge core_clk);
    cycle++;
    if (reset_active) begin
      clear_stand_ins();
    end
    rst_n = !reset_active;
    compare_outputs();
    drive_source();
    drive_fabric();
    drive_scoreboard();
    drive_cfg();
    enq_ready = chance(enq_ready_percent);
    if (reset_active) begin
      fifo_valid = 1'b0;
    end
    watch_outputs();
    model_step();
  endtask

  task automatic run_cycles(input int count);
    repeat (count) run_cycle();
  endtask

  // Write every configuration word once
  task automatic configure();
    logic [2:0] station;
    logic [2:0] default_egress;
    station = 3'(below(8));
    default_egress = 3'(below(8));
    for (int a = 0; a < 40; a++) begin
      cfg_pending.push_back({6'(a), cfg_word(6'(a))});
    end
    cfg_pending.push_back({6'd40, 25'(rand32()), default_egress, 1'b0, station});
    run_cycles(41);
  endtask

  // Stop new traffic and wait for everything to leave
  task automatic drain(input string phase);
    int limit;
    generate_on = 1'b0;
    fabric_mode = FabricLegal;
    enq_ready_percent = 70;
    depart_percent = 80;
    cfg_percent = 0;
    limit = cycle + 20000;
    while (cycle < limit && (source.size() > 0 || model_c1.valid || model_c2.valid || model_c3.valid || model_enq_valid
                             || model_wait.size() > 0 || model_fab_valid || held_np > 0 || held_cpl > 0
                             || departing[0].size() + departing[1].size() + departing[2].size() + departing[3].size()
                                + departing[4].size() + departing[5].size() + departing[6].size() + departing[7].size() > 0)) begin
      run_cycle();
    end
    check(cycle < limit, $sformatf("%s: drain timed out", phase));
    generate_on = 1'b1;
    $display("[%0d] %s drained: %0d posted, %0d requests, %0d completions, %0d misses, %0d checks failed",
             cycle, phase, posted_taken, np_taken, cpl_taken, misses_seen, failed);
  endtask

  // Clear the stand-ins of the link side and the top
  task automatic clear_stand_ins();
    for (int s = 0; s < next_serial; s++) begin
      if (serial_issued[s] && !serial_seen[s]) begin
        serial_lost[s] = 1'b1;
      end
    end
    source.delete();
    held_np = 0;
    held_cpl = 0;
    for (int e = 0; e < 8; e++) begin
      departing[e].delete();
      departed[e] = 0;
      previous_departed[e] = 0;
      enq_count[e] = 0;
      routed_posted[e] = 0;
      last_fab_serial[0][e] = -1;
      last_fab_serial[1][e] = -1;
    end
  endtask

  // Hold the core reset for a few cycles
  task automatic core_reset(input int length);
    reset_active = 1'b1;
    run_cycles(length);
    reset_active = 1'b0;
  endtask

  initial begin
    int seed;
    int seen;
    int lost;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ longint'(seed) * 64'h2545f4914f6cdd1d;
    port_index = 2'(below(4));
    $display("core pipeline bench: WAIT_DEPTH %0d, seed %0d, port %0d", WAIT_DEPTH, seed, port_index);

    // Reset and configure
    model_reset();
    clear_stand_ins();
    core_reset(4);
    configure();

    $display("[%0d] random traffic with legal fabric", cycle);
    run_cycles(3000);

    $display("[%0d] configuration writes during traffic", cycle);
    cfg_percent = 5;
    run_cycles(3000);
    cfg_percent = 0;

    $display("[%0d] stalls from enq_ready", cycle);
    enq_ready_percent = 20;
    run_cycles(1500);
    enq_ready_percent = 80;

    $display("[%0d] fabric serving one class at a time", cycle);
    fabric_mode = FabricTurns;
    run_cycles(1500);

    $display("[%0d] fabric ready alternating every cycle", cycle);
    fabric_mode = FabricAlternate;
    run_cycles(1500);

    $display("[%0d] fabric ready random every cycle", cycle);
    fabric_mode = FabricRandom;
    posted_weight = 1;
    run_cycles(1500);

    $display("[%0d] requests blocked while completions flow", cycle);
    fabric_mode = FabricNpBlocked;
    begin
      int completions_before;
      completions_before = cpl_taken;
      run_cycles(2000);
      check(cpl_taken - completions_before > 100, $sformatf("only %0d completions passed blocked requests", cpl_taken - completions_before));
      check(held_np == Credits || source.size() > 0, "request credits not exhausted while blocked");
    end
    fabric_mode = FabricLegal;
    posted_weight = 2;
    drain("mixed traffic");

    $display("[%0d] departures held off", cycle);
    depart_percent = 0;
    run_cycles(1000);
    depart_percent = 60;
    run_cycles(1000);
    drain("held departures");

    $display("[%0d] token wrap on one egress", cycle);
    focus_egress = int'(3'(model_station + 3'(port_index) + 3'd1));
    cfg_pending.push_back({6'(4 * focus_egress), 32'(focus_egress * 32'h1000)});
    cfg_pending.push_back({6'(4 * focus_egress + 1), 32'h8000_0800});
    cfg_pending.push_back({6'(4 * focus_egress + 2), 32'(focus_egress * 32'h1000 + 32'h3ff)});
    cfg_pending.push_back({6'(4 * focus_egress + 3), 32'h0000_0800});
    id_percent = 0;
    hit_percent = 100;
    posted_weight = 12;
    generate_percent = 100;
    offer_percent = 100;
    enq_ready_percent = 95;
    depart_percent = 90;
    fabric_mode = FabricOpen;
    run_cycles(8000);
    check(enq_count[focus_egress] > 4096, $sformatf("only %0d tokens on egress %0d", enq_count[focus_egress], focus_egress));
    focus_egress = -1;
    id_percent = 25;
    hit_percent = 85;
    posted_weight = 2;
    generate_percent = 90;
    offer_percent = 90;
    drain("token wrap");

    $display("[%0d] core reset in mid traffic", cycle);
    enq_ready_percent = 80;
    depart_percent = 70;
    fabric_mode = FabricLegal;
    run_cycles(500);
    enq_ready_percent = 10;
    core_reset(5);
    port_index = 2'(below(4));
    configure();
    enq_ready_percent = 80;
    cfg_percent = 2;
    run_cycles(1500);
    drain("after reset");

    // Account for every descriptor
    seen = 0;
    lost = 0;
    for (int s = 0; s < next_serial; s++) begin
      if (serial_lost[s]) begin
        lost++;
      end else if (serial_seen[s]) begin
        seen++;
      end else begin
        check(1'b0, $sformatf("serial %0d never left", s));
      end
    end
    $display("[%0d] %0d descriptors left, %0d lost in the reset, %0d misses, %0d of them own-egress hits", cycle, seen, lost, misses_seen, own_hits);
    check(misses_seen > own_hits && own_hits > 0, $sformatf("%0d misses and %0d own-egress hits", misses_seen, own_hits));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("core pipeline bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("core pipeline bench timed out");
    $finish;
  end

endmodule
