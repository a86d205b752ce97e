// APB bridge and register bench

module ord_apb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk;
  logic         pclk;
  logic         core_rst_n;
  logic         prst_n;
  logic         core_sync_rst_n;
  logic         apb_sync_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         access;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_data;
  logic [31:0]  read_data;
  logic         read_error;
  logic         cfg_valid;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [2:0]   station;
  logic         inject_a;
  logic         inject_b;
  logic [2:0]   inject_egress;
  logic         inject_done;
  logic [3:0]   stat_desc;
  logic [3:0]   stat_miss;
  logic [7:0]   perr_a;
  logic [7:0]   perr_b;
  logic [7:0]   gnt_err;
  logic [7:0]   stopped;
  logic [7:0]   token_err;
  logic [255:0] count_out;
  logic [383:0] dep_token_out;
  logic [31:0]  dep_valid_out;

  ord_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .rst_out_n(core_sync_rst_n)
  );

  ord_rst_sync u_apb_rst_sync (
    .clk(pclk),
    .rst_in_n(prst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .rst_out_n(apb_sync_rst_n)
  );

  ord_apb_bridge u_bridge (
    .pclk(pclk),
    .apb_rst_n(apb_sync_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_rst_n(core_sync_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data),
    .read_error(read_error)
  );

  ord_regs u_regs (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data),
    .read_error(read_error),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .station(station),
    .inject_a(inject_a),
    .inject_b(inject_b),
    .inject_egress(inject_egress),
    .inject_done(inject_done),
    .stat_desc(stat_desc),
    .stat_miss(stat_miss),
    .perr_a(perr_a),
    .perr_b(perr_b),
    .gnt_err(gnt_err),
    .stopped(stopped),
    .token_err(token_err),
    .count_out(count_out),
    .dep_token_out(dep_token_out),
    .dep_valid_out(dep_valid_out)
  );

  // bench state
  int          passed;
  int          failed;
  int unsigned issued_id;
  int unsigned accessed_id;
  bit          issued_write;
  logic [11:0] issued_address;
  logic [31:0] issued_data;
  bit          core_reset_since_issue;
  int          accesses;
  int          cfg_writes;
  logic [5:0]  last_cfg_addr;
  logic [31:0] last_cfg_data;
  realtime     last_cfg_time;
  bit          abandon_on_reset;
  bit          force_event;
  logic        forced_event;
  logic [7:0]  perr_b_drive;
  bit          apb_reset_since_issue;
  bit          apb_reset_before;
  bit          apb_reset_at_fall;
  realtime     last_error_start;
  realtime     latest_error;
  realtime     reset_delay;
  int          access_before;
  logic [11:0] round_address;
  logic [31:0] round_data;
  realtime     core_release_time;
  realtime     apb_release_time;
  logic [31:0] shadow [logic [11:0]];

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = !core_clk;
  end

  // run pclk off the core clock grid
  initial begin
    pclk = 1'b0;
    #0.37;
    forever #5 pclk = !pclk;
  end

  initial begin
    #3ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (%0t)", what, $realtime);
    end
  endtask

  function automatic bit is_mapped(logic [11:0] address);
    if (address[1:0] != 2'd0) return 1'b0;
    return address < 12'h030 || (address >= 12'h100 && address < 12'h1A0) || (address >= 12'h200 && address < 12'h280);
  endfunction

  // check every core access against the transfer in flight
  always @(posedge core_clk) begin
    if (access) begin
      accesses++;
      check(core_rst_n, "access while the core reset is low");
      check(accessed_id != issued_id, $sformatf("transfer %0d performed twice", issued_id));
      check(access_write == issued_write && access_address == issued_address
            && (!issued_write || access_data == issued_data),
            $sformatf("access %h %h does not match transfer %0d", access_address, access_data, issued_id));
      accessed_id = issued_id;
    end
    if (cfg_valid) begin
      cfg_writes++;
      last_cfg_addr = cfg_addr;
      last_cfg_data = cfg_data;
      last_cfg_time = $realtime;
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_since_issue = 1'b1;
  end

  always @(negedge prst_n) begin
    apb_reset_since_issue = 1'b1;
  end

  // no answer in the cycle after an edge that saw the APB reset
  always @(negedge pclk) begin
    apb_reset_at_fall = !prst_n;
  end

  always @(posedge pclk) begin
    if (apb_reset_before) begin
      check(!apb_pready, "pready during the APB reset");
    end
    apb_reset_before <= apb_reset_at_fall;
  end

  // Raise a status event so that it meets the W1C access in the status
  // register: the request synchronizer's first flop leads the access by one
  // cycle, as the event capture flop does.
  assign forced_event = force_event && (u_bridge.u_request_sync.meta != u_bridge.u_request_sync.q);
  assign perr_b = perr_b_drive | {5'd0, forced_event, 2'd0};

  // APB requester, driving on the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error, output bit done);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    issued_id++;
    issued_write = write;
    issued_address = address;
    issued_data = data;
    core_reset_since_issue = !core_rst_n;
    apb_reset_since_issue = !prst_n;
    waits = 0;
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (abandon_on_reset && !prst_n) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        break;
      end
      waits++;
      if (waits > 200) begin
        check(1'b0, "transfer never answered");
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      @(negedge pclk);
    end
    check(waits >= 2, $sformatf("transfer answered after %0d wait states", waits));
    if (!error && is_mapped(address)) begin
      check(accessed_id == issued_id, $sformatf("transfer %0d answered OKAY but not performed", issued_id));
    end
    if (error && is_mapped(address) && !core_reset_since_issue && !apb_reset_since_issue) begin
      check(accessed_id != issued_id, $sformatf("transfer %0d answered with an error but performed", issued_id));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    transfer(1'b1, address, data, rdata, error, done);
    check(done && !error, $sformatf("write %h failed", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] rdata;
    bit error;
    bit done;
    transfer(1'b0, address, 32'd0, rdata, error, done);
    check(done && !error && rdata == want, $sformatf("read %h gave %h, want %h", address, rdata, want));
  endtask

  // read mask of each writable register
  function automatic logic [31:0] mask_of(logic [11:0] address);
    if (address == 12'h000) return 32'h0000_0077;
    if (address == 12'h004) return 32'h0000_0073;
    if (address >= 12'h100 && address < 12'h180) begin
      case (address[3:2])
        2'd0: return 32'hFFFF_FFFF;
        2'd1: return 32'h8000_0FFF;
        2'd2: return 32'hFFFF_FFFF;
        default: return 32'h0000_0FFF;
      endcase
    end
    return 32'h8000_FFFF;
  endfunction

  function automatic int cfg_code(logic [11:0] address);
    if (address == 12'h000) return 40;
    if (address >= 12'h180) return 32 + int'(address[4:2]);
    return int'(address[6:2]);
  endfunction

  // write every configuration register and check the broadcast
  task automatic write_all_config(input int unsigned seed_word);
    logic [11:0] address;
    logic [31:0] data;
    for (int index = 0; index < 42; index++) begin
      int cfg_before;
      if (index < 32) address = 12'h100 + 12'(4 * index);
      else if (index < 40) address = 12'h180 + 12'(4 * (index - 32));
      else if (index == 40) address = 12'h000;
      else address = 12'h004;
      data = $urandom ^ seed_word;
      if (address == 12'h004) data[1:0] = 2'b00;
      cfg_before = cfg_writes;
      write_ok(address, data);
      shadow[address] = data & mask_of(address);
      if (address == 12'h004) begin
        check(cfg_writes == cfg_before, "INJECT write was broadcast");
      end else begin
        check(cfg_writes == cfg_before + 1 && last_cfg_addr == 6'(cfg_code(address)) && last_cfg_data == data,
              $sformatf("broadcast of %h: %0d words, code %0d", address, cfg_writes - cfg_before, last_cfg_addr));
      end
    end
  endtask

  task automatic read_all_config();
    foreach (shadow[address]) begin
      read_expect(address, shadow[address]);
    end
  endtask

  // try from the first cycle after a release until a transfer is accepted
  task automatic first_access_after(input realtime release_time, input string what, input bit quiet = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit done;
    int attempts;
    realtime start;
    attempts = 0;
    last_error_start = release_time;
    do begin
      start = $realtime;
      transfer(1'b0, 12'h000, 32'd0, rdata, error, done);
      attempts++;
      if (error) begin
        last_error_start = start;
      end
    end while (error && attempts < 20);
    check(done && !error, $sformatf("%s: no transfer accepted", what));
    check(last_error_start - release_time < 80.0,
          $sformatf("%s: a transfer %0.1f ns after the release had an error", what, last_error_start - release_time));
    if (!quiet) begin
      $display("  %s: %0d answered with an error, the last %0.1f ns after the release", what, attempts - 1,
               last_error_start - release_time);
    end
    if (last_error_start - release_time > latest_error) begin
      latest_error = last_error_start - release_time;
    end
  endtask

  task automatic pulse_core_reset(input realtime width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_apb_reset(input realtime width);
    prst_n = 1'b0;
    #(width);
    prst_n = 1'b1;
    apb_release_time = $realtime;
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test registers");
    write_all_config(32'h0);
    read_all_config();
    check(station == shadow[12'h000][2:0], "station output");
    check(inject_egress == shadow[12'h004][6:4], "inject egress output");
    for (int word = 0; word < 32; word++) begin
      read_expect(12'h200 + 12'(4 * word),
                  {dep_valid_out[word], 3'd0, dep_token_out[12*word +: 12], 8'd0, count_out[8*word +: 8]});
    end
  endtask

  task automatic test_unmapped();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test unmapped");
    begin
      logic [11:0] holes [10] = '{12'h001, 12'h002, 12'h030, 12'h034, 12'h0FC, 12'h1A0, 12'h1FC, 12'h280, 12'h800, 12'hFFC};
      foreach (holes[index]) begin
        int cfg_before;
        cfg_before = cfg_writes;
        transfer(1'b1, holes[index], 32'hFFFF_FFFF, rdata, error, done);
        check(done && error, $sformatf("write to %h not answered with an error", holes[index]));
        transfer(1'b0, holes[index], 32'd0, rdata, error, done);
        check(done && error && rdata == 32'd0, $sformatf("read of %h gave %h, error %0d", holes[index], rdata, error));
        check(cfg_writes == cfg_before, "unmapped write was broadcast");
      end
      read_all_config();
      // read-only registers ignore writes
      write_ok(12'h00C, 32'hFFFF_FFFF);
      write_ok(12'h010, 32'hFFFF_FFFF);
      write_ok(12'h200, 32'hFFFF_FFFF);
      read_expect(12'h00C, 32'd0);
      read_expect(12'h010, 32'd0);
    end
  endtask

  task automatic test_status();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test status");
    @(negedge core_clk);
    perr_a = 8'h81;
    gnt_err = 8'h10;
    token_err = 8'h02;
    @(negedge core_clk);
    perr_a = '0;
    gnt_err = '0;
    token_err = '0;
    stopped = 8'h24;
    for (int count = 0; count < 37; count++) begin
      @(negedge core_clk);
      stat_desc = 4'b0101 | 4'(count[0] << 1);
      stat_miss = (count < 5) ? 4'b1000 : 4'b0000;
    end
    @(negedge core_clk);
    stat_desc = '0;
    stat_miss = '0;
    read_expect(12'h008, 32'h0210_0081);
    read_expect(12'h00C, 32'h0000_0024);
    read_expect(12'h020, 32'd37);
    read_expect(12'h024, 32'd18);
    read_expect(12'h028, 32'd37);
    read_expect(12'h01C, 32'd5);
    read_expect(12'h010, 32'd0);
    write_ok(12'h008, 32'h0000_0001);
    read_expect(12'h008, 32'h0210_0080);
    write_ok(12'h008, 32'hFFFF_FFFF);
    read_expect(12'h008, 32'h0000_0000);
    // an event in the cycle of the clear keeps its bit
    @(negedge core_clk);
    perr_b_drive[2] = 1'b1;
    @(negedge core_clk);
    perr_b_drive[2] = 1'b0;
    read_expect(12'h008, 32'h0000_0400);
    force_event = 1'b1;
    write_ok(12'h008, 32'h0000_0400);
    force_event = 1'b0;
    read_expect(12'h008, 32'h0000_0400);
    write_ok(12'h008, 32'h0000_0400);
    read_expect(12'h008, 32'h0000_0000);
  endtask

  // Drive MISS_COUNT past 16 bits, and DESC_COUNT past 32 bits from a value loaded
  // near the top, since 2^32 descriptors are out of reach of any run
  task automatic test_counter_wrap();
    logic [31:0] misses [4];
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test counter_wrap");
    for (int port = 0; port < 4; port++) begin
      transfer(1'b0, 12'h010 + 12'(4 * port), 32'd0, rdata, error, done);
      misses[port] = rdata;
    end
    @(negedge core_clk);
    for (int port = 0; port < 4; port++) begin
      u_regs.desc_count[port] = 32'hFFFF_FFFF - 32'(port);
    end
    for (int count = 0; count < 65536 + 9; count++) begin
      stat_miss = 4'b1111;
      stat_desc = (count < 6) ? 4'b1111 : 4'b0000;
      @(negedge core_clk);
    end
    stat_miss = '0;
    stat_desc = '0;
    for (int port = 0; port < 4; port++) begin
      read_expect(12'h010 + 12'(4 * port), 32'(16'(misses[port] + 32'd9)));
      read_expect(12'h020 + 12'(4 * port), 32'd5 - 32'(port));
    end
  endtask

  task automatic test_inject();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test inject");
    write_ok(12'h004, 32'h0000_0053);
    check(inject_a && inject_b && inject_egress == 3'd5, "inject outputs");
    @(negedge core_clk);
    inject_done = 1'b1;
    @(negedge core_clk);
    inject_done = 1'b0;
    read_expect(12'h004, 32'h0000_0050);
    shadow[12'h004] = 32'h0000_0050;
  endtask

  task automatic test_apb_reset_between();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test apb_reset_between");
    pulse_apb_reset(200);
    first_access_after(apb_release_time, "APB reset");
    read_all_config();
  endtask

  task automatic test_core_reset_between();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test core_reset_between");
    pulse_core_reset(200);
    first_access_after(core_release_time, "core reset");
    foreach (shadow[address]) begin
      shadow[address] = 32'd0;
    end
    read_all_config();
    read_expect(12'h020, 32'd0);
    write_all_config(32'h5A5A_0000);
    read_all_config();
  endtask

  task automatic test_transfer_during_core_reset();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test transfer_during_core_reset");
    fork
      pulse_core_reset(300);
      begin
        #20;
        transfer(1'b1, 12'h104, 32'h1234_5678, rdata, error, done);
        check(done && error, "write during the core reset not answered with an error");
        transfer(1'b0, 12'h104, 32'd0, rdata, error, done);
        check(done && error, "read during the core reset not answered with an error");
      end
    join
    foreach (shadow[address]) begin
      shadow[address] = 32'd0;
    end
    first_access_after(core_release_time, "core reset");
    read_all_config();
  endtask

  task automatic test_apb_reset_during();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test apb_reset_during");
    latest_error = 0;
    for (int round = 0; round < 60; round++) begin
      logic [31:0] after;
      logic [11:0] address;
      int unsigned start_id;
      address = 12'h100 + 12'(4 * (round % 32));
      after = $urandom & mask_of(address);
      abandon_on_reset = 1'b1;
      start_id = issued_id + 1;
      round_address = address;
      round_data = after;
      reset_delay = 10.0 + 0.7 * round;
      fork
        transfer(1'b1, round_address, round_data, rdata, error, done);
        begin
          #(reset_delay);
          pulse_apb_reset(160 + $urandom_range(40));
        end
      join
      if (accessed_id == start_id) begin
        shadow[address] = after;
      end
      repeat ($urandom_range(3)) @(posedge pclk);
      first_access_after(apb_release_time, "APB reset in a transfer", 1'b1);
      read_expect(address, shadow[address]);
    end

    $display("  60 rounds, last error %0.1f ns after a release", latest_error);
  endtask

  task automatic test_apb_reset_held_access();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test apb_reset_held_access");
    abandon_on_reset = 1'b0;
    access_before = accesses;
    fork
      transfer(1'b1, 12'h108, 32'hCAFE_0000, rdata, error, done);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #1;
        pulse_apb_reset(200);
      end
    join
    check(done && error, "access phase across an APB reset not answered with an error");
    check(accesses - access_before <= 1, "access phase across an APB reset performed more than once");
    if (accesses != access_before) begin
      shadow[12'h108] = 32'hCAFE_0000;
    end
    abandon_on_reset = 1'b1;
    first_access_after(apb_release_time, "APB reset with the access held");
    read_all_config();
  endtask

  // an access phase with no setup phase before it is refused
  task automatic test_access_without_setup();
    int waits;
    $display("test access_without_setup");
    access_before = accesses;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = 12'h000;
    apb_pwdata = 32'h0000_0007;
    waits = 0;
    while (!apb_pready && waits < 20) begin
      @(negedge pclk);
      waits++;
    end
    check(apb_pready && apb_pslverr, "access phase without setup not answered with an error");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check(accesses == access_before, "access phase without setup was performed");
    read_all_config();
  endtask

  task automatic test_core_reset_during();
    logic [31:0] rdata;
    bit error;
    bit done;
    $display("test core_reset_during");
    latest_error = 0;
    for (int round = 0; round < 60; round++) begin
      logic [11:0] address;
      address = 12'h100 + 12'(4 * (round % 32));
      round_address = address;
      round_data = $urandom | 32'h1;
      reset_delay = 5.0 + 0.9 * round;
      fork
        begin
          transfer(1'b1, round_address, round_data, rdata, error, done);
          check(done, "transfer lost in a core reset");
        end
        begin
          #(reset_delay);
          pulse_core_reset(170 + $urandom_range(40));
        end
      join
      foreach (shadow[entry]) begin
        shadow[entry] = 32'd0;
      end
      repeat ($urandom_range(3)) @(posedge pclk);
      first_access_after(core_release_time, "core reset in a transfer", 1'b1);
      read_expect(address, 32'd0);
    end
    $display("  60 rounds, last error %0.1f ns after a release", latest_error);
    read_all_config();

    $display("  %0d core accesses", accesses);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    issued_id = 0;
    accessed_id = 0;
    accesses = 0;
    cfg_writes = 0;
    abandon_on_reset = 1'b1;
    force_event = 1'b0;
    core_rst_n = 1'b0;
    prst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    inject_done = 1'b0;
    stat_desc = '0;
    stat_miss = '0;
    perr_a = '0;
    perr_b_drive = '0;
    apb_reset_before = 1'b0;
    apb_reset_at_fall = 1'b0;
    gnt_err = '0;
    stopped = '0;
    token_err = '0;
    for (int word = 0; word < 8; word++) begin
      count_out[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < 12; word++) begin
      dep_token_out[32*word +: 32] = $urandom;
    end
    dep_valid_out = $urandom;
    core_release_time = 0;
    apb_release_time = 0;
    #200;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    #30;
    prst_n = 1'b1;
    apb_release_time = $realtime;
    #100;

    test_registers();
    test_unmapped();
    test_status();
    test_counter_wrap();
    test_inject();
    test_apb_reset_between();
    test_core_reset_between();
    test_transfer_during_core_reset();
    test_apb_reset_during();
    test_apb_reset_held_access();
    test_access_without_setup();
    test_core_reset_during();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
