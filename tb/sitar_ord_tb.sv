// Sitar-ORD station testbench

`timescale 1ns / 1ps

module sitar_ord_tb;

  import ord_ref_pkg::*;
  import ord_tb_pkg::*;

  localparam int STYLE_WAIT = 0;
  localparam int STYLE_AWARE = 1;
  localparam int LOOKAHEAD = 4;

  localparam int GRANT_OFF = 0;
  localparam int GRANT_FULL = 1;
  localparam int GRANT_RANDOM = 2;
  localparam int GRANT_ONCE = 3;
  localparam int GRANT_LATE = 4;

  localparam int READY_OFF = 0;
  localparam int READY_ON = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;

  // Link cycles a link ready may stay low after a reset ends
  localparam int REOPEN_CYCLES = 16;

  // Link cycles a class ready may stay low once the port holds fewer than its credits
  localparam int CREDIT_RETURN_CYCLES = 12;

  // Descriptors a link reset may lose: the port register and 12 FIFO rows
  localparam int LINK_LOSS_LIMIT = 13;

  // Posted writes to one lane that a link takes while the lane is granted nothing:
  // the queue's words, two in the skid, one in each of C1 to C4 and 12 FIFO rows.
  // A link clock slower than core_clk can leave a gap in C1 to C3, about once in
  // 3,300 cycles at 300 ppm, which then holds one write fewer.
  localparam int QUEUE_WORDS = 128;
  localparam int SKID_WORDS = 2;
  localparam int HELD_INTAKE = QUEUE_WORDS + SKID_WORDS + 4 + 12;

  // Core cycles from a link take until its wait entry can surely be chosen, which
  // takes 8 at most in the RTL
  localparam int WAIT_ENTRY_CYCLES = 12;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real link_period[PORTS];
  real apb_period = 10.0;
  real watchdog_ns = 200000.0;

  ord_station_model model;
  ord_random random;
  ord_stimulus stimulus;
  ord_traffic traffic[PORTS];

  int errors = 0;
  bit checks_on = 0;

  // Clocks and resets
  logic core_clk = 0;
  logic pclk = 0;
  logic [3:0] lclk = 0;
  logic [3:0] link_clock_run = 4'hF;
  logic core_rst_n = 1;
  logic [3:0] lrst_n = 4'hF;
  logic prst_n = 1;

  // Pins
  logic link_valid [PORTS];
  logic [111:0] link_data [PORTS];
  wire [3:0] link_ready;
  wire [3:0] link_np_ready;
  wire [3:0] link_cpl_ready;
  wire [3:0] fab_valid;
  wire [111:0] fab_data [PORTS];
  logic [3:0] fab_np_ready = 0;
  logic [3:0] fab_cpl_ready = 0;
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
    .fab0_np_ready(fab_np_ready[0]),
    .fab1_np_ready(fab_np_ready[1]),
    .fab2_np_ready(fab_np_ready[2]),
    .fab3_np_ready(fab_np_ready[3]),
    .fab0_cpl_ready(fab_cpl_ready[0]),
    .fab1_cpl_ready(fab_cpl_ready[1]),
    .fab2_cpl_ready(fab_cpl_ready[2]),
    .fab3_cpl_ready(fab_cpl_ready[3]),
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

  // Failure reporting

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  task automatic check(string message);
    if (message != "") fail(message);
  endtask

  // Clock generators

  task automatic run_link_clock(int port, real phase);
    real edge_time = phase;
    forever begin
      if (edge_time > $realtime) #(edge_time - $realtime);
      if (link_clock_run[port] || lclk[port]) lclk[port] = ~lclk[port];
      edge_time += link_period[port] / 2.0;
    end
  endtask

  task automatic run_core_clock(real phase);
    #(phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  endtask

  task automatic run_apb_clock(real phase);
    #(phase);
    forever #(apb_period / 2.0) pclk = ~pclk;
  endtask

  // Link side state
  desc_t link_queue [PORTS][$];
  int present_style [PORTS];
  int presented_index [PORTS];
  bit presented_aware [PORTS];
  bit link_hold [PORTS];
  int gap_slot [PORTS];
  longint taken_kind [PORTS][3];
  int core_low_edges [PORTS];
  int link_low_edges [PORTS];
  int quiet_edges [PORTS];
  int rise_wait [PORTS];
  bit rise_credit [PORTS];
  bit first_take_pending [PORTS];
  int short_edges [PORTS][2];
  bit intake_watch [PORTS];
  longint intake_start [PORTS];
  longint intake_at_fall [PORTS];
  int intake_reopened [PORTS];
  bit intake_ready_before [PORTS];

  // Core side state
  longint core_cycle = 0;
  int core_reset_edges = 0;
  int core_open_edges = 0;
  bit [7:0] request_before = 0;
  bit [7:0] grant_one_ago = 0;
  bit [7:0] grant_two_ago = 0;
  int lane_mode [LANES];
  int grant_pct = 60;
  bit [7:0] force_grant = 0;
  bit [7:0] force_grant_always = 0;
  longint lane_stop_from [LANES];
  int ready_mode [PORTS][2];
  int ready_pct = 40;
  bit ready_raise [PORTS][2];
  int order_lane = -1;
  int order_sources [$];
  bit [3:0] np_ready_before = 0;
  bit [3:0] cpl_ready_before = 0;
  bit [3:0] fab_valid_before = 0;
  desc_t fab_before [PORTS];
  bit [3:0] np_transfer = 0;
  bit [3:0] cpl_transfer = 0;
  longint sched_count = 0;
  longint fab_count = 0;
  longint fab_kind_count [PORTS][2];

  // APB side state
  bit apb_abort = 0;
  bit apb_back_to_back = 0;
  real apb_reopen_ns = 0.0;
  real core_low_ns = -1.0;

  // Link agents

  function automatic bit class_allowed(desc_t desc, bit np_ready, bit cpl_ready);
    case (kind_of(desc))
      KIND_POSTED: return 1;
      KIND_REQUEST: return np_ready;
      default: return cpl_ready;
    endcase
  endfunction

  function automatic longint link_taken(int n);
    return taken_kind[n][KIND_POSTED] + taken_kind[n][KIND_REQUEST] + taken_kind[n][KIND_COMPLETION];
  endfunction

  task automatic link_sample(int n);
    bit ready = link_ready[n];
    bit np_ready = link_np_ready[n];
    bit cpl_ready = link_cpl_ready[n];
    bit valid = link_valid[n];
    desc_t data = link_data[n];
    bit taken;
    int k;
    core_low_edges[n] = core_rst_n ? 0 : core_low_edges[n] + 1;
    link_low_edges[n] = lrst_n[n] ? 0 : link_low_edges[n] + 1;
    quiet_edges[n] = (core_rst_n && lrst_n[n]) ? quiet_edges[n] + 1 : 0;

    // Closed while any side is in reset
    if (checks_on && $isunknown({link_ready[n], link_np_ready[n], link_cpl_ready[n]}))
      fail($sformatf("known_outputs: link %0d readies %b%b%b", n, link_ready[n], link_np_ready[n], link_cpl_ready[n]));
    if (checks_on && (core_low_edges[n] >= 4 || link_low_edges[n] >= 2) && (ready || np_ready || cpl_ready))
      fail($sformatf("reset_closed: link %0d readies %b%b%b in link cycle %0d of a reset", n, ready, np_ready, cpl_ready,
                     (core_low_edges[n] > link_low_edges[n]) ? core_low_edges[n] : link_low_edges[n]));

    // Reopen after a reset
    if (rise_wait[n] > 0) begin
      if (ready && (!rise_credit[n] || (np_ready && cpl_ready))) begin
        $display("%0.3f ns   link %0d ready again after %0d link cycles", $realtime, n, REOPEN_CYCLES + 1 - rise_wait[n]);
        rise_wait[n] = 0;
      end else begin
        rise_wait[n]--;
        if (rise_wait[n] == 0) fail($sformatf("reset_reopen: link %0d readies %b%b%b still low %0d link cycles after a reset ended",
                                              n, ready, np_ready, cpl_ready, REOPEN_CYCLES));
      end
    end

    // Credit comes back once requests leave
    if (checks_on && model.credit > 0 && quiet_edges[n] > 2 * REOPEN_CYCLES && rise_wait[n] == 0 && model.optional_open[n] == 0) begin
      for (k = 0; k < 2; k++) begin
        if ((k == 0 ? np_ready : cpl_ready) || model.held_count[n][k] >= model.credit) short_edges[n][k] = 0;
        else short_edges[n][k]++;
        if (short_edges[n][k] == CREDIT_RETURN_CYCLES)
          fail($sformatf("R8_credit_return: link %0d %s ready low for %0d link cycles while it holds %0d of %0d",
                         n, k == 0 ? "np" : "cpl", CREDIT_RETURN_CYCLES, model.held_count[n][k], model.credit));
      end
    end else begin
      short_edges[n][0] = 0;
      short_edges[n][1] = 0;
    end

    // Watch the ready fall once while the core side holds the link
    if (intake_watch[n]) begin
      if (!ready && intake_at_fall[n] < 0) intake_at_fall[n] = link_taken(n) - intake_start[n];
      if (ready && !intake_ready_before[n] && intake_at_fall[n] >= 0) intake_reopened[n]++;
      intake_ready_before[n] = ready;
    end

    // Take
    taken = valid && lrst_n[n] && ready && class_allowed(data, np_ready, cpl_ready);
    if (taken) begin
      check(model.link_take(n, data, core_cycle));
      taken_kind[n][kind_of(data)]++;
      if (presented_index[n] >= 0 && presented_index[n] < link_queue[n].size() && link_queue[n][presented_index[n]] == data)
        link_queue[n].delete(presented_index[n]);
      if (first_take_pending[n]) begin
        $display("%0.3f ns   link %0d first transfer after the reset in link cycle %0d", $realtime, n, quiet_edges[n]);
        first_take_pending[n] = 0;
      end
    end else if (valid && lrst_n[n] && presented_aware[n] && checks_on) begin
      fail($sformatf("link_ready_registered: link %0d readies changed within a cycle, %s not taken", n, kind_name(kind_of(data))));
    end
    presented_index[n] = -1;
  endtask

  function automatic int first_allowed(int n);
    foreach (link_queue[n][i]) begin
      if (class_allowed(link_queue[n][i], link_np_ready[n], link_cpl_ready[n])) return i;
    end
    return -1;
  endfunction

  task automatic link_drive(int n);
    int index = -1;
    desc_t fresh;

    // A layer that sends only what the readies allow makes no descriptor of a blocked class
    while (traffic[n].enabled && link_queue[n].size() < LOOKAHEAD) link_queue[n].push_back(stimulus.next(n, traffic[n]));
    for (int attempt = 0; attempt < 8 && traffic[n].enabled && present_style[n] == STYLE_AWARE && first_allowed(n) < 0; attempt++) begin
      fresh = stimulus.next(n, traffic[n]);
      if (class_allowed(fresh, link_np_ready[n], link_cpl_ready[n])) link_queue[n].push_back(fresh);
    end
    link_valid[n] = 0;
    gap_slot[n] = (gap_slot[n] + 1) % 130;
    if (!lrst_n[n] || link_hold[n] || link_queue[n].size() == 0) return;
    if (traffic[n].enabled && traffic[n].gaps && gap_slot[n] >= 128) return;
    if (traffic[n].enabled && traffic[n].idle_pct > 0 && random.percent(traffic[n].idle_pct)) return;
    if (present_style[n] == STYLE_WAIT) index = 0;
    else if (link_ready[n]) index = first_allowed(n);
    if (index < 0) return;
    presented_index[n] = index;
    presented_aware[n] = present_style[n] == STYLE_AWARE;
    link_data[n] = link_queue[n][index];
    link_valid[n] = 1;
  endtask

  for (genvar n = 0; n < PORTS; n++) begin : link_agent
    // Sample on the rising edge, before the design updates, and drive on the falling one
    initial forever begin
      @(posedge lclk[n]);
      link_sample(n);
    end

    initial forever begin
      @(negedge lclk[n]);
      link_drive(n);
    end

    // The data link layer shares its port's reset
    always @(negedge lrst_n[n]) begin
      link_valid[n] = 0;
      presented_index[n] = -1;
    end
  end

  // Scheduler, fabric and output monitors

  task automatic core_sample();
    bit [7:0] request = sched_req;
    bit [7:0] valid = sched_valid;
    bit [7:0] perr = sched_perr;
    bit [7:0] grant = sched_gnt;
    bit [7:0] answered;
    bit [7:0] expected;
    int pending;
    bit open;
    bit ready_now;
    bit ready_before;
    desc_t data;
    kind_e kind;
    core_cycle++;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    core_open_edges = core_rst_n ? core_open_edges + 1 : 0;
    open = core_rst_n || core_reset_edges < 2;

    // Control outputs known, and low in reset
    if (checks_on && $isunknown({sched_req, sched_valid, sched_perr, fab_valid}))
      fail($sformatf("known_outputs: sched_req %b sched_valid %b sched_perr %b fab_valid %b", sched_req, sched_valid, sched_perr, fab_valid));
    if (checks_on && !core_rst_n && core_reset_edges >= 2 && (request != 0 || valid != 0 || fab_valid != 0))
      fail($sformatf("reset_outputs: in core reset sched_req %b sched_valid %b fab_valid %b", request, valid, fab_valid));

    // Grants answer the request of the cycle before
    answered = grant & request_before;
    if (checks_on && core_rst_n && core_open_edges > 4) begin
      for (int e = 0; e < LANES; e++) begin
        if (grant[e] && !request_before[e]) model.protocol_grant(e);
      end
    end
    expected = grant_two_ago;
    if (checks_on && core_rst_n && core_open_edges > 4 && valid != expected)
      fail($sformatf("grant_latency: sched_valid %b in cycle %0d, grants two cycles before %b", valid, core_cycle, expected));

    // Scheduler lanes
    for (int e = 0; e < LANES; e++) begin
      if (!valid[e] || !open || !checks_on) continue;
      check(model.sched_out(e, sched_data[112 * e +: 112], sched_src[3 * e +: 3], perr[e], core_cycle));
      sched_count++;
      if (e == order_lane) order_sources.push_back(int'(sched_src[3 * e +: 3]));
      if (perr[e] && model.fatal[e] && lane_stop_from[e] == 0) lane_stop_from[e] = core_cycle + 1;
    end
    for (int e = 0; e < LANES; e++) begin
      if (!checks_on || !core_rst_n) continue;
      if (lane_stop_from[e] != 0 && core_cycle >= lane_stop_from[e] && request[e])
        fail($sformatf("R10_lane_stop: lane %0d requests in cycle %0d after its parity B error", e, core_cycle));
      pending = int'(grant[e] & request_before[e]) + int'(grant_one_ago[e]) + 1;
      if (request[e] && core_open_edges > 4 && model.lane_backlog[e] < pending)
        fail($sformatf("R1_request_covered: lane %0d requests with %0d grants due and %0d words taken for it",
                       e, pending - 1, model.lane_backlog[e]));
    end
    grant_two_ago = core_rst_n ? grant_one_ago : 0;
    grant_one_ago = core_rst_n ? answered : 0;
    request_before = request;

    // Fabric buses
    np_transfer = 0;
    cpl_transfer = 0;
    for (int n = 0; n < PORTS; n++) begin
      if (!fab_valid[n] || !open || !checks_on) continue;
      data = fab_data[n];
      kind = kind_of(data);
      ready_now = (kind == KIND_REQUEST) ? fab_np_ready[n] : (kind == KIND_COMPLETION) ? fab_cpl_ready[n] : 1'b0;
      ready_before = (kind == KIND_REQUEST) ? np_ready_before[n] : (kind == KIND_COMPLETION) ? cpl_ready_before[n] : 1'b0;
      if (core_open_edges > 4 && !ready_before && kind != KIND_POSTED)
        fail($sformatf("fab_offer_follows_ready: fabric bus %0d offers a %s in cycle %0d after its ready was low",
                       n, kind_name(kind), core_cycle));
      if (core_open_edges > 4)
        check(model.fab_oldest_across(n, data, core_cycle, {cpl_ready_before[n], np_ready_before[n]}, fab_before[n], fab_valid_before[n]));
      if (ready_now) begin
        check(model.fab_transfer(n, data, core_cycle));
        fab_count++;
        fab_kind_count[n][kind == KIND_REQUEST ? 0 : 1]++;
        if (kind == KIND_REQUEST) np_transfer[n] = 1;
        else cpl_transfer[n] = 1;
      end else begin
        check(model.fab_offer(n, data, core_cycle));
      end
    end
    np_ready_before = fab_np_ready;
    cpl_ready_before = fab_cpl_ready;
    for (int n = 0; n < PORTS; n++) begin
      fab_valid_before[n] = fab_valid[n] === 1'b1 && open && checks_on;
      fab_before[n] = fab_data[n];
    end
  endtask

  function automatic bit next_ready(int mode, bit current, bit transferred);
    bit held = current && !transferred;
    case (mode)
      READY_ON: return 1;
      READY_RANDOM: return held || random.percent(ready_pct);
      READY_ALTERNATE: return !(current && transferred);
      default: return held;
    endcase
  endfunction

  task automatic core_drive();
    bit [7:0] grant = 0;
    for (int e = 0; e < LANES; e++) begin
      if (!core_rst_n) continue;
      case (lane_mode[e])
        GRANT_FULL: grant[e] = request_before[e];
        GRANT_RANDOM: grant[e] = request_before[e] && random.percent(grant_pct);
        GRANT_ONCE: begin
          grant[e] = request_before[e];
          if (request_before[e]) lane_mode[e] = GRANT_OFF;
        end
        GRANT_LATE: grant[e] = request_before[e] || (grant_one_ago[e] && random.percent(50));
        default: grant[e] = 0;
      endcase
    end
    grant |= force_grant | force_grant_always;
    force_grant = 0;
    sched_gnt = grant;

    // Fabric readies rise freely and stay high until a transfer of their class
    for (int n = 0; n < PORTS; n++) begin
      fab_np_ready[n] = next_ready(ready_mode[n][0], fab_np_ready[n], np_transfer[n]) || ready_raise[n][0];
      fab_cpl_ready[n] = next_ready(ready_mode[n][1], fab_cpl_ready[n], cpl_transfer[n]) || ready_raise[n][1];
      ready_raise[n][0] = 0;
      ready_raise[n][1] = 0;
    end
  endtask

  initial forever begin
    @(posedge core_clk);
    core_sample();
  end

  initial forever begin
    @(negedge core_clk);
    core_drive();
  end

  // The APB requester shares the bridge reset
  always @(negedge prst_n) begin
    apb_psel = 0;
    apb_penable = 0;
    apb_abort = 1;
  end

  always @(negedge core_rst_n) core_low_ns = $realtime;

  // APB requester

  ord_apb_request apb_requests[$];

  task automatic apb_perform(ord_apb_request request);
    int waits = 0;
    real start_ns;
    bit core_low_start;

    // Start in the cycle after the last transfer ended, or at the next falling edge
    if (!apb_back_to_back) @(negedge pclk);
    apb_back_to_back = 0;
    apb_abort = 0;
    if (!prst_n) begin
      request.aborted = 1;
      return;
    end
    start_ns = $realtime;
    core_low_start = !core_rst_n && core_low_ns >= 0.0 && start_ns - core_low_ns > 4.0 * apb_period;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = request.write;
    apb_paddr = request.address;
    apb_pwdata = request.wdata;
    @(negedge pclk);
    if (apb_abort) begin
      request.aborted = 1;
      return;
    end
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_abort || !prst_n) begin
        request.aborted = 1;
        break;
      end
      if ($isunknown(apb_pready)) fail("known_outputs: apb_pready unknown in an access");
      if (apb_pready) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("apb_timeout: no apb_pready within 400 pclk cycles at address %h", request.address));
        request.aborted = 1;
        break;
      end
    end
    if (!request.aborted) begin
      request.rdata = apb_prdata;
      request.error = apb_pslverr;
      if (waits < 2) fail($sformatf("apb_wait_states: transfer at %h ended after %0d wait states", request.address, waits));
      if (core_low_start && !core_rst_n && !request.error)
        fail($sformatf("apb_core_reset: transfer at %h during core reset answered without apb_pslverr", request.address));
      if (request.error && model.listed(request.address) && core_rst_n && prst_n && start_ns > apb_reopen_ns + 8.0 * apb_period)
        fail($sformatf("apb_reopen: transfer at %h answered with apb_pslverr %0.1f ns after the last reset",
                       request.address, start_ns - apb_reopen_ns));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_back_to_back = apb_requests.size() > 1;
  endtask

  task automatic apb_serve(ord_apb_request request);
    bit [31:0] value;
    bit [31:0] compare;
    if (request.action == APB_RAW) begin
      apb_perform(request);
      return;
    end

    // Retry while the bridge reopens after a reset
    for (int attempt = 0; attempt < 8; attempt++) begin
      request.error = 0;
      request.aborted = 0;
      apb_perform(request);
      if (!request.error && !request.aborted) break;
    end
    if (request.error || request.aborted) begin
      fail($sformatf("apb_refused: %s of %h refused eight times", request.write ? "write" : "read", request.address));
      return;
    end
    if (request.action == APB_WRITE) model.apb_write(request.address, request.wdata);
    if (request.action == APB_CHECK) begin
      model.expected_read(request.address, value, compare);
      if ((request.rdata & compare) != (value & compare))
        fail($sformatf("register_value: %s at %h reads %h, expected %h (bits %h compared)",
                       request.what, request.address, request.rdata, value, compare));
    end
  endtask

  initial begin
    ord_apb_request request;
    forever begin
      while (apb_requests.size() == 0) @(posedge pclk);
      request = apb_requests[0];
      apb_serve(request);
      void'(apb_requests.pop_front());
      request.done = 1;
    end
  end

  task automatic apb_wait(ord_apb_request request);
    while (!request.done) @(posedge pclk);
  endtask

  function automatic ord_apb_request apb_post(apb_action_e action, bit write, bit [11:0] address, bit [31:0] wdata, string what = "");
    ord_apb_request request = new(action, write, address, wdata, what);
    apb_requests.push_back(request);
    return request;
  endfunction

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                            output bit aborted);
    ord_apb_request request = apb_post(APB_RAW, write, address, wdata);
    apb_wait(request);
    rdata = request.rdata;
    error = request.error;
    aborted = request.aborted;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    apb_wait(apb_post(APB_WRITE, 1, address, data));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    ord_apb_request request = apb_post(APB_READ, 0, address, 0);
    apb_wait(request);
    data = request.rdata;
  endtask

  task automatic reg_check(bit [11:0] address, string what);
    apb_wait(apb_post(APB_CHECK, 0, address, 0, what));
  endtask

  task automatic reg_check_status(string what, bit scoreboard);
    ord_apb_request last;
    last = apb_post(APB_CHECK, 0, REG_CTRL, 0, what);
    last = apb_post(APB_CHECK, 0, REG_INJECT, 0, what);
    last = apb_post(APB_CHECK, 0, REG_STATUS, 0, what);
    last = apb_post(APB_CHECK, 0, REG_FATAL, 0, what);
    for (int n = 0; n < PORTS; n++) last = apb_post(APB_CHECK, 0, REG_MISS + 12'(4 * n), 0, what);
    for (int n = 0; n < PORTS; n++) last = apb_post(APB_CHECK, 0, REG_DESC + 12'(4 * n), 0, what);
    for (int k = 0; k < 32 && scoreboard; k++) last = apb_post(APB_CHECK, 0, REG_SB + 12'(4 * k), 0, what);
    apb_wait(last);
  endtask

  task automatic reg_check_config(string what);
    ord_apb_request last;
    last = apb_post(APB_CHECK, 0, REG_CTRL, 0, what);
    for (int a = 0; a < 32; a++) last = apb_post(APB_CHECK, 0, REG_WIN + 12'(4 * a), 0, what);
    for (int w = 0; w < WINDOWS; w++) last = apb_post(APB_CHECK, 0, REG_BUS + 12'(4 * w), 0, what);
    apb_wait(last);
  endtask

  task automatic reg_check_all(string what);
    reg_check_config(what);
    reg_check_status(what, 1);
  endtask

  // Window plan: window W lies in the 2^20 pages of 1 MB from page {W, (W+1) << 20},
  // and bus range W within buses 32W to 32W+31, each with random edges and gaps that miss.
  task automatic configure(int station, int default_egress);
    ord_apb_request last;
    bit [31:0] base;
    bit [7:0] bus;
    last = apb_post(APB_WRITE, 1, REG_CTRL, 32'(station) | (32'(default_egress) << 4));
    for (int w = 0; w < WINDOWS; w++) begin
      base = (32'(w + 1) << 20) + 32'(random.range(1, 32'h3_FFFF));
      bus = 8'(32 * w + random.range(1, 7));
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w), base);
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 4), 32'h8000_0000 | 32'(w));
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 8), base + 32'(random.range(32'h4_0000, 32'hB_FFFF)));
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 12), 32'(w));
      last = apb_post(APB_WRITE, 1, REG_BUS + 12'(4 * w), 32'h8000_0000 | (32'(bus + 8'(random.range(8, 23))) << 8) | 32'(bus));
    end
    apb_wait(last);
    repeat (8) @(posedge core_clk);
  endtask

  // Traffic control

  task automatic set_lanes(int mode);
    for (int e = 0; e < LANES; e++) lane_mode[e] = mode;
  endtask

  task automatic set_readies(int mode);
    for (int n = 0; n < PORTS; n++) begin
      ready_mode[n][0] = mode;
      ready_mode[n][1] = mode;
    end
  endtask

  task automatic stop_traffic();
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].enabled = 0;
      link_hold[n] = 1;
    end
    repeat (4) @(posedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      link_queue[n].delete();
      link_hold[n] = 0;
    end
  endtask

  task automatic send(int port, desc_t desc);
    link_queue[port].push_back(desc);
  endtask

  task automatic wait_links_empty(int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (link_queue[0].size() + link_queue[1].size() + link_queue[2].size() + link_queue[3].size() == 0) return;
      @(posedge core_clk);
    end
    fail($sformatf("link_stalled: descriptors still queued at the links after %0d cycles", limit));
  endtask

  // Wait until every descriptor taken has left, then let the counters settle
  task automatic wait_quiet(int limit, bit settle = 0);
    int cycles = 0;
    wait_links_empty(limit);
    while (model.outstanding() > 0 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (model.outstanding() > 0)
      fail($sformatf("drain: %0d descriptors still inside after %0d cycles, one is %s", model.outstanding(), limit,
                     model.first_outstanding()));
    repeat (settle ? 300 : 30) @(posedge core_clk);
    if (settle) model.settle_optional();
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link_cycles(int port, int cycles);
    repeat (cycles) @(posedge lclk[port]);
  endtask

  task automatic wait_taken(int port, desc_t desc, int limit);
    ord_item item;
    for (int cycle = 0; cycle < limit; cycle++) begin
      item = model.find(desc);
      if (item != null) return;
      @(posedge core_clk);
    end
    fail($sformatf("link_stalled: link %0d did not take descriptor %0d within %0d cycles", port, desc_serial(desc), limit));
  endtask

  function automatic bit delivered(desc_t desc);
    ord_item item = model.find(desc);
    return item != null && item.seen;
  endfunction

  task automatic wait_delivered(desc_t desc, int limit, string what);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (delivered(desc)) return;
      @(posedge core_clk);
    end
    fail($sformatf("%s: descriptor %0d of port %0d did not leave within %0d cycles", what, desc_serial(desc), desc_port(desc), limit));
  endtask

  // Resets

  task automatic link_reset(int port, int low_cycles, bit stop_clock, bit drained = 0);
    #(random.below(1000) * 0.001 * link_period[port]);
    $display("%0.3f ns   link %0d reset asserted", $realtime, port);
    lrst_n[port] = 0;
    model.link_reset(port, drained ? 0 : LINK_LOSS_LIMIT);
    if (stop_clock) begin
      wait_link_cycles(port, 4);
      link_clock_run[port] = 0;
      #(40.0 * link_period[port]);
      link_clock_run[port] = 1;
    end
    wait_link_cycles(port, low_cycles);
    #(random.below(1000) * 0.001 * link_period[port]);
    lrst_n[port] = 1;
    rise_wait[port] = REOPEN_CYCLES + 1;
    rise_credit[port] = 0;
    first_take_pending[port] = 1;
    $display("%0.3f ns   link %0d reset released", $realtime, port);
  endtask

  task automatic core_reset_start();
    #(random.below(1000) * 0.001 * core_period);
    $display("%0.3f ns   core reset asserted", $realtime);
    core_rst_n = 0;
  endtask

  task automatic core_reset(real low_ns);
    core_reset_start();
    #(low_ns);
    core_reset_end();
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    model.core_reset();
    for (int e = 0; e < LANES; e++) lane_stop_from[e] = 0;
    apb_reopen_ns = $realtime;
    for (int n = 0; n < PORTS; n++) begin
      rise_wait[n] = REOPEN_CYCLES + 1;
      rise_credit[n] = 1;
      first_take_pending[n] = 1;
    end
    $display("%0.3f ns   core reset released", $realtime);
  endtask

  task automatic apb_reset(real low_ns);
    prst_n = 0;
    $display("%0.3f ns   APB reset asserted", $realtime);
    #(low_ns);
    prst_n = 1;
    apb_reopen_ns = $realtime;
    $display("%0.3f ns   APB reset released", $realtime);
  endtask

  // Bring-up: resets, then measure the credits of each class

  task automatic credit_probe();
    int counts [PORTS][2];
    for (int n = 0; n < PORTS; n++) begin
      present_style[n] = STYLE_AWARE;
      for (int i = 0; i < 40; i++) send(n, stimulus.make(n, (i % 2 == 1) ? KIND_COMPLETION : KIND_REQUEST, (n + 1) % LANES, 0, 0));
      counts[n][0] = int'(taken_kind[n][KIND_REQUEST]);
      counts[n][1] = int'(taken_kind[n][KIND_COMPLETION]);
    end
    wait_cycles(200);
    for (int n = 0; n < PORTS; n++) begin
      counts[n][0] = int'(taken_kind[n][KIND_REQUEST]) - counts[n][0];
      counts[n][1] = int'(taken_kind[n][KIND_COMPLETION]) - counts[n][1];
      if (link_np_ready[n] || link_cpl_ready[n])
        fail($sformatf("R8_credit: link %0d class readies %b%b still high after it took %0d requests and %0d completions with the fabric closed",
                       n, link_np_ready[n], link_cpl_ready[n], counts[n][0], counts[n][1]));
      if (counts[n][0] != counts[0][0] || counts[n][1] != counts[0][0])
        fail($sformatf("R8_credit: link %0d took %0d requests and %0d completions, link 0 took %0d requests",
                       n, counts[n][0], counts[n][1], counts[0][0]));
    end
    if (counts[0][0] < 4 || counts[0][0] > 16)
      fail($sformatf("R8_credit: %0d credits per class, outside the 4 to 16 that WAIT_DEPTH of 8 to 32 gives", counts[0][0]));
    model.credit = counts[0][0];
    $display("%0.3f ns   credit probe: %0d credits per class and port", $realtime, model.credit);
    set_readies(READY_ON);
    stop_traffic();
    for (int n = 0; n < PORTS; n++) present_style[n] = STYLE_WAIT;
    wait_quiet(2000);
  endtask

  task automatic bring_up();
    real hold_ns = 20.0 * apb_period;
    int order [6] = '{0, 1, 2, 3, 4, 5};
    int swap;
    int pick;

    // Assert every reset with an edge, so that the synchronizers see it
    #(0.5);
    core_rst_n = 0;
    lrst_n = 0;
    prst_n = 0;
    #(hold_ns);

    // Release the resets one by one in a random order
    for (int i = 5; i > 0; i--) begin
      pick = random.below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 6; i++) begin
      #(random.below(1000) * 0.002);
      if (order[i] == 4) prst_n = 1;
      else if (order[i] == 5) core_rst_n = 1;
      else lrst_n[order[i]] = 1;
      for (int n = 0; n < PORTS; n++) begin
        if (order[i] == 5 || order[i] == n) begin
          rise_wait[n] = REOPEN_CYCLES + 1;
          rise_credit[n] = 1;
        end
      end
    end
    apb_reopen_ns = $realtime;
    checks_on = 1;
    $display("%0.3f ns   resets released", $realtime);
    wait_cycles(40);
    credit_probe();
  endtask

  // Tests

  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    longint start_taken;
    real start_ns;
    real rate;
    real offered;
    configure(0, 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].uniform();
      present_style[n] = STYLE_WAIT;
    end
    $display("%0.3f ns   uniform traffic on all four links", $realtime);
    wait_cycles(500);
    start_cycle = core_cycle;
    start_count = sched_count + fab_count;
    start_taken = model.taken_total;
    start_ns = $realtime;
    for (int step = 0; step < 3; step++) begin
      wait_cycles(1000);
      $display("%0.3f ns   %0d descriptors out in %0d cycles", $realtime, sched_count + fab_count - start_count,
               core_cycle - start_cycle);
    end
    rate = real'(sched_count + fab_count - start_count) / real'(core_cycle - start_cycle);
    offered = real'(model.taken_total - start_taken) / real'(core_cycle - start_cycle);
    $display("%0.3f ns   R13 throughput: taken %0.3f and delivered %0.3f descriptors per core cycle", $realtime, offered, rate);
    $display("FIGURE descriptors_per_cycle %0.2f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    stop_traffic();
    wait_quiet(3000);
    reg_check_status("after the workload", 1);
  endtask

  task automatic test_reset_link();
    int step;
    int held [PORTS][2];
    configure(0, 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_RANDOM);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();

    // Each link reset alone in mid-traffic
    for (int n = 0; n < PORTS; n++) begin
      wait_cycles(300 + random.below(200));
      link_reset(n, 20 + random.below(20), n == 2);
      wait_cycles(200);
    end
    stop_traffic();
    wait_quiet(4000, 1);
    reg_check_status("after link resets in traffic", 0);

    // Link resets with credits of both classes held, a different count per port and class.
    // The second round holds the counts that invert the first round's freed counts.
    step = (model.credit >= 7) ? 2 : 1;
    for (int round = 0; round < 2; round++) begin
      $display("%0.3f ns   link resets with credits held, round %0d", $realtime, round);
      for (int n = 0; n < PORTS; n++) begin
        for (int k = 0; k < 2; k++) begin
          held[n][k] = model.credit - step * ((n + 2 * k) % PORTS);
          if (round == 1) held[n][k] = model.credit + 2 - held[n][k];
          ready_mode[n][k] = READY_OFF;
        end
        present_style[n] = STYLE_WAIT;
        for (int i = 0; i <= held[n][0] || i <= held[n][1]; i++) begin
          if (i <= held[n][0]) send(n, stimulus.make(n, KIND_REQUEST, (n + 5) % LANES, 0, 0));
          if (i <= held[n][1]) send(n, stimulus.make(n, KIND_COMPLETION, (n + 6) % LANES, 1, 0));
        end
      end
      wait_cycles(300);
      for (int n = 0; n < PORTS; n++) link_reset(n, 24, 0, 1);
      wait_cycles(100);
      for (int n = 0; n < PORTS; n++) begin
        present_style[n] = STYLE_AWARE;
        if (model.held_count[n][0] != held[n][0] || link_np_ready[n] != (held[n][0] < model.credit) ||
            model.held_count[n][1] != held[n][1] || link_cpl_ready[n] != (held[n][1] < model.credit))
          fail($sformatf("R8_credit: after its reset link %0d holds %0d requests and %0d completions with readies %b%b, expected %0d and %0d of %0d",
                         n, model.held_count[n][0], model.held_count[n][1], link_np_ready[n], link_cpl_ready[n],
                         held[n][0], held[n][1], model.credit));
        for (int i = 0; i < model.credit - held[n][0] + 2; i++) send(n, stimulus.make(n, KIND_REQUEST, (n + 5) % LANES, 0, 0));
        for (int i = 0; i < model.credit - held[n][1] + 2; i++) send(n, stimulus.make(n, KIND_COMPLETION, (n + 6) % LANES, 1, 0));
      end
      wait_cycles(200);
      for (int n = 0; n < PORTS; n++) begin
        if (model.held_count[n][0] != model.credit || model.held_count[n][1] != model.credit ||
            link_np_ready[n] || link_cpl_ready[n] || link_queue[n].size() != 4)
          fail($sformatf("R8_credit: link %0d took %0d requests and %0d completions in all, readies %b%b, credit %0d",
                         n, model.held_count[n][0], model.held_count[n][1], link_np_ready[n], link_cpl_ready[n], model.credit));
        ready_mode[n][0] = READY_ON;
        ready_mode[n][1] = READY_ON;
      end
      wait_quiet(2000);
      for (int n = 0; n < PORTS; n++) present_style[n] = STYLE_WAIT;
    end
    wait_quiet(2000);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
    wait_cycles(400);
    stop_traffic();
    wait_quiet(4000, 1);
    reg_check_status("after the link reset with full credits", 1);
  endtask

  task automatic test_reset_core();
    ord_apb_request write;
    bit [43:0] old_page [WINDOWS];
    bit [43:0] old_limit [WINDOWS];
    bit [7:0] old_bus [WINDOWS];
    bit [7:0] old_bus_limit [WINDOWS];
    bit [63:0] address;
    ord_apb_request last;
    window_pattern(0, 0, old_page, old_limit, old_bus, old_bus_limit);
    set_lanes(GRANT_RANDOM);
    set_readies(READY_RANDOM);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
    wait_cycles(600);

    // Core reset alone in mid-traffic, with an APB write inside it
    core_reset_start();
    #(60.0);
    write = apb_post(APB_RAW, 1, REG_WIN + 12'h10, 32'h1234_5000);
    #(140.0);
    core_reset_end();
    apb_wait(write);
    if (!write.error && !write.aborted) fail("apb_core_reset: a window write during core reset was accepted");
    wait_cycles(600);
    stop_traffic();
    wait_quiet(6000);
    reg_check_config("after a core reset in traffic");
    reg_check_status("after a core reset in traffic", 0);

    // Writes into the windows and bus ranges set before the reset now miss
    set_lanes(GRANT_FULL);
    for (int n = 0; n < PORTS; n++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        send(n, stimulus.make_at(n, KIND_POSTED, {old_page[w], 20'h00000}, 0));
        address = random.next();
        address[15:8] = old_bus[w];
        send(n, stimulus.make_at(n, KIND_POSTED, address, 1));
      end
    end
    wait_quiet(2000);
    reg_check_status("after writes into the windows cleared by the core reset", 0);

    // Enable every window at page 0 alone, so that a word kept from before the reset shows
    for (int w = 0; w < WINDOWS; w++) last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 4), 32'h8000_0000);
    apb_wait(last);
    wait_cycles(8);
    for (int n = 0; n < PORTS; n++) begin
      send(n, stimulus.make_at(n, KIND_POSTED, {44'h0, 20'h12345}, 0));
      send(n, stimulus.make_at(n, KIND_POSTED, {44'h1, 20'h00000}, 0));
    end
    wait_quiet(2000);
    reg_check_status("after writes to page 0 and 1", 0);

    // Core reset with the wait queue full of requests
    set_lanes(GRANT_FULL);
    ready_mode[0][0] = READY_OFF;
    ready_mode[0][1] = READY_ON;
    for (int i = 0; i < 2 * model.credit + 3; i++) send(0, stimulus.make(0, KIND_REQUEST, 3, 0, 0));
    wait_cycles(300);
    if (model.held_count[0][0] != model.credit)
      fail($sformatf("R8_credit: link 0 holds %0d requests, credit is %0d", model.held_count[0][0], model.credit));
    core_reset(170.0);
    wait_cycles(300);
    if (model.held_count[0][0] != model.credit || link_np_ready[0])
      fail($sformatf("R8_credit: after a core reset link 0 took %0d requests with np_ready %b, expected %0d and low",
                     model.held_count[0][0], link_np_ready[0], model.credit));
    ready_mode[0][0] = READY_ON;
    wait_quiet(2000);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
    wait_cycles(400);
    stop_traffic();
    wait_quiet(4000);
    reg_check_status("after the core reset with full credits", 1);
  endtask

  function automatic bit [11:0] config_address(int index);
    if (index < 32) return REG_WIN + 12'(4 * index);
    if (index < 40) return REG_BUS + 12'(4 * (index - 32));
    return REG_CTRL;
  endfunction

  // Read the configuration registers, all of them or one that may hold a second value and a few others
  task automatic config_check(int loose, bit [31:0] other, string what, int sample = 41);
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] compare;
    bit [11:0] address;
    int index;
    for (int i = 0; i < sample; i++) begin
      index = (sample >= 41) ? i : (i == 0 && loose >= 0) ? loose : random.below(41);
      address = config_address(index);
      reg_read(address, data);
      model.expected_read(address, value, compare);
      if (index == loose && data == (other & model.write_mask(address))) begin
        model.apb_write(address, other);
        continue;
      end
      if (data != value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic test_reset_apb();
    ord_apb_request request;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    int index;
    bit [31:0] value;
    bit [31:0] second;

    // Random values in part of the configuration
    for (int i = 0; i < 16; i++) request = apb_post(APB_WRITE, 1, config_address(random.below(41)), 32'(random.next()));
    apb_wait(request);

    // APB reset during a write, then the first access after it
    for (int round = 0; round < 4; round++) begin
      index = random.below(41);
      value = 32'(random.next());
      second = 32'(random.next());
      $display("%0.3f ns   APB reset during a write to %h", $realtime, config_address(index));
      request = apb_post(APB_RAW, 1, config_address(index), value);
      #(apb_period * (1 + random.below(6)) + random.below(1000) * 0.01);
      apb_reset(apb_period * (16 + random.below(4)) + random.below(1000) * 0.01);
      apb_wait(request);
      if (!request.aborted && !request.error) model.apb_write(config_address(index), value);
      apb_access(0, REG_CTRL, 0, rdata, error, aborted);
      wait_cycles(150);
      config_check(index, value, "R9_apb_reset", 4);
      if (round % 2 == 1) begin
        reg_write(config_address(index), second);
        wait_cycles(150);
        config_check(index, second, "R9_apb_reset", 1);
      end
    end

    // APB reset between transfers, then every window read back
    apb_reset(apb_period * 17);
    apb_access(0, REG_STATUS, 0, rdata, error, aborted);
    wait_cycles(150);
    config_check(-1, 0, "R9_apb_reset");

    // Core reset after a write and during others
    reg_write(REG_WIN + 12'h20, 32'hCAFE_0000);
    core_reset_start();
    request = apb_post(APB_RAW, 1, REG_WIN + 12'h24, 32'h8000_0ABC);
    request = apb_post(APB_RAW, 1, REG_WIN + 12'h28, 32'h0BAD_0000);
    request = apb_post(APB_RAW, 1, REG_BUS + 12'h8, 32'h8000_2010);
    #(180.0);
    core_reset_end();
    apb_wait(request);
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(0, REG_CTRL, 0, rdata, error, aborted);
      if (!error) break;
    end
    wait_cycles(300);
    config_check(-1, 0, "R9_core_reset");

    // Traffic through a fresh configuration
    for (int i = 0; i < 16; i++) request = apb_post(APB_WRITE, 1, config_address(random.below(41)), 32'(random.next()));
    apb_wait(request);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
    wait_cycles(300);
    stop_traffic();
    wait_quiet(3000);
    reg_check_status("after the APB resets", 0);
  endtask

  // Window W spans pages from region W, bus range W buses from region W, where the
  // region is the top three bits. The second pattern swaps and inverts both edges.
  task automatic window_pattern(int station, bit invert, ref bit [43:0] base [WINDOWS], ref bit [43:0] limit [WINDOWS],
                                ref bit [7:0] bus_low [WINDOWS], ref bit [7:0] bus_high [WINDOWS]);
    ord_apb_request last;
    bit [43:0] first;
    bit [43:0] second;
    bit [7:0] low;
    bit [7:0] high;
    for (int w = 0; w < WINDOWS && !invert; w++) begin
      first = {3'(w), 41'(random.next())};
      second = {3'(w), 41'(random.next())};
      base[w] = (first < second) ? first : second;
      limit[w] = (first < second) ? second : first;
      low = {3'(w), 5'(random.next())};
      high = {3'(w), 5'(random.next())};
      bus_low[w] = (low < high) ? low : high;
      bus_high[w] = (low < high) ? high : low;
    end
    for (int w = 0; w < WINDOWS && invert; w++) begin
      first = base[w];
      base[w] = ~limit[w];
      limit[w] = ~first;
      low = bus_low[w];
      bus_low[w] = ~bus_high[w];
      bus_high[w] = ~low;
    end
    last = apb_post(APB_WRITE, 1, REG_CTRL, 32'(station) | 32'h0000_0070);
    for (int w = 0; w < WINDOWS; w++) begin
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w), base[w][31:0]);
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 4), 32'h8000_0000 | 32'(base[w][43:32]));
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 8), limit[w][31:0]);
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 12), 32'(limit[w][43:32]));
      last = apb_post(APB_WRITE, 1, REG_BUS + 12'(4 * w), 32'h8000_0000 | (32'(bus_high[w]) << 8) | 32'(bus_low[w]));
    end
    apb_wait(last);
    wait_cycles(8);
  endtask

  // Probe both edges of every window and bus range from every port with posted writes
  task automatic window_sweep();
    bit [43:0] base [WINDOWS];
    bit [43:0] limit [WINDOWS];
    bit [7:0] bus_low [WINDOWS];
    bit [7:0] bus_high [WINDOWS];
    bit [63:0] address;
    for (int round = 0; round < 2; round++) begin
      window_pattern(round == 0 ? 0 : 4, round == 1, base, limit, bus_low, bus_high);
      $display("%0.3f ns   window edges over all address bits, pattern %0d", $realtime, round);
      for (int n = 0; n < PORTS; n++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          send(n, stimulus.make_at(n, KIND_POSTED, {base[w], 20'h00000}, 0));
          send(n, stimulus.make_at(n, KIND_POSTED, {base[w] - 44'h1, 20'hFFFFF}, 0));
          send(n, stimulus.make_at(n, KIND_POSTED, {limit[w], 20'hFFFFF}, 0));
          send(n, stimulus.make_at(n, KIND_POSTED, {limit[w] + 44'h1, 20'h00000}, 0));
          address = random.next();
          address[15:8] = bus_low[w];
          send(n, stimulus.make_at(n, KIND_POSTED, address, 1));
          address[15:8] = bus_low[w] - 8'h1;
          send(n, stimulus.make_at(n, KIND_POSTED, address, 1));
          address[15:8] = bus_high[w];
          send(n, stimulus.make_at(n, KIND_POSTED, address, 1));
          address[15:8] = bus_high[w] + 8'h1;
          send(n, stimulus.make_at(n, KIND_POSTED, address, 1));
        end
      end
      wait_quiet(3000);
      reg_check_status("after the window edge sweep", 0);
    end
  endtask

  task automatic test_routing();
    desc_t held_write;
    desc_t blocked;
    desc_t free;
    bit [43:0] page;
    int lane;
    int other;
    configure(0, 5);

    // Window 6 lies over the top of window 2, and window 7 and bus range 3 are disabled
    page = model.config_regs.window_limit(2) - 44'h2_0000;
    reg_write(REG_WIN + 12'h60, page[31:0]);
    reg_write(REG_WIN + 12'h64, 32'h8000_0000 | 32'(page[43:32]));
    page = model.config_regs.window_limit(2) + 44'h3_0000;
    reg_write(REG_WIN + 12'h68, page[31:0]);
    reg_write(REG_WIN + 12'h6C, 32'(page[43:32]));
    reg_write(REG_WIN + 12'h74, 32'h0000_0007);
    reg_write(REG_BUS + 12'h0C, model.config_regs.bus_word[3] & 32'h0000_FFFF);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);

    // Window edges, overlaps and misses from every port
    for (int n = 0; n < PORTS; n++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        page = model.config_regs.window_base(w);
        send(n, stimulus.make_at(n, KIND_POSTED, {page, 20'h00000}, 0));
        send(n, stimulus.make_at(n, KIND_POSTED, {page - 44'h1, 20'hFFFFF}, 0));
        page = model.config_regs.window_limit(w);
        send(n, stimulus.make_at(n, KIND_POSTED, {page, 20'hFFFFF}, 0));
        send(n, stimulus.make_at(n, KIND_POSTED, {page + 44'h1, 20'h00000}, 0));
        send(n, stimulus.make(n, KIND_POSTED, w, 0, 0));
        send(n, stimulus.make(n, KIND_REQUEST, w, 0, 0));
        send(n, stimulus.make(n, KIND_COMPLETION, w, 1, 0));
        send(n, stimulus.make_at(n, KIND_COMPLETION, 64'(model.config_regs.bus_base(w)) << 8, 1));
        send(n, stimulus.make_at(n, KIND_REQUEST, 64'(model.config_regs.bus_limit(w)) << 8, 1));
        send(n, stimulus.make_at(n, KIND_COMPLETION, 64'(model.config_regs.bus_base(w) - 8'h1) << 8, 1));
        send(n, stimulus.make_at(n, KIND_REQUEST, 64'(model.config_regs.bus_limit(w) + 8'h1) << 8, 1));
        send(n, stimulus.make(n, KIND_POSTED, w, 0, 1));
      end
    end
    wait_quiet(6000);
    reg_check_status("after window edges", 0);
    window_sweep();

    // A request waits only for writes to its own egress
    configure(0, 5);
    for (int n = 0; n < PORTS; n++) begin
      lane = (n + 1 + random.below(3)) % LANES;
      other = (lane + 1) % LANES;
      if (other == n) other = (other + 1) % LANES;
      $display("%0.3f ns   link %0d: request to egress %0d behind a held write, request to %0d free", $realtime, n, lane, other);
      lane_mode[lane] = GRANT_OFF;
      held_write = stimulus.make(n, KIND_POSTED, lane, 0, 0);
      blocked = stimulus.make(n, (n % 2 == 1) ? KIND_COMPLETION : KIND_REQUEST, lane, n % 2 == 1, 0);
      free = stimulus.make(n, (n % 2 == 1) ? KIND_COMPLETION : KIND_REQUEST, other, n % 2 == 1, 0);
      send(n, held_write);
      send(n, blocked);
      send(n, free);
      wait_taken(n, free, 300);
      wait_delivered(free, 200, "routing_request_free");
      wait_cycles(100);
      if (delivered(blocked)) fail($sformatf("ordering_rule: link %0d request left before its held write", n));
      lane_mode[lane] = GRANT_FULL;
      wait_quiet(1000);
    end

    // Station 4 and station 6, where the own egress wraps
    reg_write(REG_CTRL, 32'h0000_0034);
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].uniform();
      traffic[n].miss_pct = 20;
      traffic[n].egress_mode = EGRESS_MASK;
    end
    wait_cycles(600);
    stop_traffic();
    wait_quiet(4000);
    reg_check_status("at station 4", 0);
    reg_write(REG_CTRL, 32'h0000_0066);
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].uniform();
      traffic[n].miss_pct = 20;
      traffic[n].egress_mode = EGRESS_MASK;
    end
    wait_cycles(600);
    stop_traffic();
    wait_quiet(4000);
    reg_check_status("at station 6", 1);
  endtask

  // Four links stream posted writes to one lane under random grants, so every skid
  // always holds a word for it. Round robin then gives each link exactly one word
  // between two words of any other.
  task automatic arbitration_order(int lane, int words);
    int warm = 32;
    int limit = 20 * words;
    bit [7:0] seen;
    order_sources.delete();
    order_lane = lane;
    lane_mode[lane] = GRANT_RANDOM;
    for (int n = 0; n < PORTS; n++) traffic[n].only(KIND_POSTED, lane);
    for (int cycle = 0; cycle < limit && order_sources.size() < warm + words; cycle++) @(posedge core_clk);
    stop_traffic();
    order_lane = -1;
    if (order_sources.size() < warm + words)
      fail($sformatf("rr_order: lane %0d gave %0d words in %0d cycles", lane, order_sources.size(), limit));
    for (int i = warm; i < order_sources.size() && i < warm + words; i++) begin
      seen = 0;
      for (int k = 0; k < PORTS; k++) seen[order_sources[i - k]] = 1;
      if ($countones(seen) != PORTS) begin
        fail($sformatf("rr_order: lane %0d words %0d to %0d came from ingress ports %0d %0d %0d %0d",
                       lane, i - 3, i, order_sources[i - 3], order_sources[i - 2], order_sources[i - 1], order_sources[i]));
        break;
      end
    end
    lane_mode[lane] = GRANT_FULL;
    wait_quiet(3000);
  endtask

  task automatic test_queues();
    int lane;
    desc_t first;
    desc_t second;
    int run_length;
    int longest;
    longint start;
    bit [31:0] data;
    configure(0, 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);

    // A single write into each empty queue
    for (int e = 0; e < LANES; e++) begin
      first = stimulus.make((e + 1) % PORTS, KIND_POSTED, e, 0, 0);
      send((e + 1) % PORTS, first);
      wait_delivered(first, 100, "R1_empty_queue");
    end
    $display("%0.3f ns   one write into each empty queue", $realtime);

    // A second write near the grant of the last word
    for (int k = 0; k < 24; k++) begin
      lane_mode[5] = GRANT_OFF;
      first = stimulus.make(1, KIND_POSTED, 5, 0, 0);
      second = stimulus.make((k % 2 == 1) ? 2 : 1, KIND_POSTED, 5, 0, 0);
      send(1, first);
      for (int cycle = 0; cycle < 200 && !sched_req[5]; cycle++) @(posedge core_clk);
      if (!sched_req[5]) fail("R1_empty_queue: lane 5 does not request its only word");
      send((k % 2 == 1) ? 2 : 1, second);
      wait_cycles(k);
      lane_mode[5] = GRANT_ONCE;
      wait_delivered(first, 100, "R1_last_grant");
      wait_cycles(30);
      lane_mode[5] = GRANT_FULL;
      wait_delivered(second, 100, "R1_last_grant");
    end
    $display("%0.3f ns   a write at each offset from the last grant", $realtime);

    // Fill queue 6 from link 2 while link 3 streams to lane 7
    lane_mode[6] = GRANT_OFF;
    traffic[2].only(KIND_POSTED, 6);
    traffic[3].only(KIND_POSTED, 7);
    start = model.taken_total;
    run_length = 0;
    for (int cycle = 0; cycle < 1000 && run_length < 40; cycle++) begin
      @(posedge lclk[2]);
      run_length = link_ready[2] ? 0 : run_length + 1;
    end
    if (run_length < 40) fail("queue_full: link 2 was never held off with queue 6 granted nothing");
    $display("%0.3f ns   queue 6 full, %0d words waiting for it", $realtime, model.lane_backlog[6]);
    if (model.lane_backlog[6] < 128) fail($sformatf("queue_full: link 2 held off with only %0d words for queue 6", model.lane_backlog[6]));
    start = taken_kind[3][KIND_POSTED];
    wait_cycles(200);
    if (taken_kind[3][KIND_POSTED] - start < 180)
      fail($sformatf("queue_full: link 3 took %0d writes to lane 7 in 200 cycles while queue 6 was full", taken_kind[3][KIND_POSTED] - start));

    // Release lane 6 and expect one word per cycle while link 2 keeps it full
    lane_mode[6] = GRANT_FULL;
    while (sched_valid[6] !== 1'b1) @(posedge core_clk);
    longest = 0;
    run_length = 0;
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(posedge core_clk);
      run_length = sched_valid[6] ? run_length + 1 : 0;
      if (run_length > longest) longest = run_length;
    end
    $display("%0.3f ns   lane 6 delivered %0d words on consecutive cycles", $realtime, longest);
    if (longest < 300) fail($sformatf("queue_full_rate: lane 6 gave %0d words in a row from a full queue", longest));
    stop_traffic();
    wait_quiet(2000);

    // Fill every queue, four at a time, each from its own link. With its lane granted
    // nothing, each link takes the held intake, and its ready falls only after the last
    // of them, since the FIFO has room until then.
    for (int half = 0; half < 2; half++) begin
      for (int n = 0; n < PORTS; n++) begin
        lane = half * 4 + (n + 1 - half) % PORTS;
        lane_mode[lane] = GRANT_OFF;
        intake_start[n] = link_taken(n);
        intake_at_fall[n] = -1;
        intake_reopened[n] = 0;
        intake_ready_before[n] = 1;
        intake_watch[n] = 1;
        for (int i = 0; i < 170; i++) send(n, stimulus.make(n, KIND_POSTED, lane, 0, 0));
      end
      wait_cycles(300);
      for (int n = 0; n < PORTS; n++) begin
        lane = half * 4 + (n + 1 - half) % PORTS;
        intake_watch[n] = 0;
        if (link_ready[n] || model.lane_backlog[lane] < 128)
          fail($sformatf("queue_full: link %0d ready %b with %0d words for queue %0d", n, link_ready[n], model.lane_backlog[lane], lane));
        $display("%0.3f ns   link %0d took %0d writes for held queue %0d, its ready fell after %0d and rose again %0d times",
                 $realtime, n, link_taken(n) - intake_start[n], lane, intake_at_fall[n], intake_reopened[n]);
        if (link_taken(n) - intake_start[n] > HELD_INTAKE || link_taken(n) - intake_start[n] < HELD_INTAKE - int'(link_period[n] > core_period))
          fail($sformatf("held_intake: link %0d took %0d writes for held queue %0d, expected %0d",
                         n, link_taken(n) - intake_start[n], lane, HELD_INTAKE));
        if (intake_at_fall[n] != link_taken(n) - intake_start[n] || intake_reopened[n] != 0)
          fail($sformatf("link_ready_room: link %0d ready fell after %0d of %0d writes and rose again %0d times with nothing granted",
                         n, intake_at_fall[n], link_taken(n) - intake_start[n], intake_reopened[n]));
        reg_read(REG_SB + 12'(4 * (8 * n + lane)), data);
        if (data[7:0] != QUEUE_WORDS + SKID_WORDS)
          fail($sformatf("queue_depth: SB of link %0d and lane %0d counts %0d words, expected %0d in the queue and skid",
                         n, lane, data[7:0], QUEUE_WORDS + SKID_WORDS));
      end
      $display("%0.3f ns   queues %0d to %0d full", $realtime, half * 4, half * 4 + 3);
      set_lanes(GRANT_FULL);
      wait_quiet(2000);
    end

    // Round-robin order on every lane, at station 0 for lanes 4 to 7 and at station 4
    // for lanes 0 to 3, so that no link writes to its own egress
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_CTRL, round == 0 ? 32'h0 : 32'h4);
      for (int k = 0; k < 4; k++) arbitration_order(round == 0 ? 4 + k : k, 200);
      $display("%0.3f ns   round-robin order held on lanes %0d to %0d", $realtime, round == 0 ? 4 : 0, round == 0 ? 7 : 3);
    end
    reg_write(REG_CTRL, 32'h0);

    // Two links share lane 4 under random grants
    lane_mode[4] = GRANT_RANDOM;
    traffic[0].only(KIND_POSTED, 4);
    traffic[1].only(KIND_POSTED, 4);
    traffic[1].idle_pct = 30;
    wait_cycles(600);
    stop_traffic();
    set_lanes(GRANT_FULL);
    wait_quiet(2000);
    reg_check_status("after the queue runs", 1);
  endtask

  task automatic test_credits();
    longint start [PORTS][3];
    longint fab_start;
    longint rate_start;
    real rate;
    real derived;
    configure(0, 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);

    // One class held off per port, the other class and writes keep flowing
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < PORTS; n++) begin
        ready_mode[n][0] = ((n < 2) == (phase == 0)) ? READY_OFF : READY_ON;
        ready_mode[n][1] = ((n < 2) == (phase == 0)) ? READY_ON : READY_OFF;
        traffic[n].uniform();
        traffic[n].posted_pct = 34;
        traffic[n].request_pct = 33;
        traffic[n].gaps = 0;
        present_style[n] = STYLE_AWARE;
      end
      wait_cycles(300);
      for (int n = 0; n < PORTS; n++) for (int k = 0; k < 3; k++) start[n][k] = taken_kind[n][k];
      wait_cycles(300);
      for (int n = 0; n < PORTS; n++) begin
        int held_class = ((n < 2) == (phase == 0)) ? 0 : 1;
        if (model.held_count[n][held_class] != model.credit)
          fail($sformatf("R8_credit: link %0d holds %0d of class %0d with its fabric ready low, credit %0d",
                         n, model.held_count[n][held_class], held_class, model.credit));
        if (taken_kind[n][KIND_POSTED] - start[n][KIND_POSTED] < 100 ||
            taken_kind[n][held_class == 0 ? KIND_COMPLETION : KIND_REQUEST] - start[n][held_class == 0 ? KIND_COMPLETION : KIND_REQUEST] < 300 * model.credit / 48)
          fail($sformatf("R2_class_blocking: link %0d took %0d writes and %0d of the open class in 300 cycles",
                         n, taken_kind[n][KIND_POSTED] - start[n][KIND_POSTED],
                         taken_kind[n][held_class == 0 ? KIND_COMPLETION : KIND_REQUEST] - start[n][held_class == 0 ? KIND_COMPLETION : KIND_REQUEST]));
      end
      $display("%0.3f ns   credit phase %0d: held classes full, other traffic flowing", $realtime, phase);
    end
    set_readies(READY_ON);
    stop_traffic();
    wait_quiet(3000);

    // Requests held off on bus 1 while its completions flow
    ready_mode[1][0] = READY_OFF;
    traffic[1].uniform();
    traffic[1].posted_pct = 0;
    traffic[1].request_pct = 50;
    traffic[1].gaps = 0;
    present_style[1] = STYLE_AWARE;
    wait_cycles(200);
    fab_start = fab_kind_count[1][1];
    wait_cycles(600);
    $display("%0.3f ns   link 1 completions: %0d in 600 cycles with requests held off", $realtime, fab_kind_count[1][1] - fab_start);
    if (fab_kind_count[1][1] - fab_start < 600 * model.credit / 24)
      fail($sformatf("R2_class_blocking: fabric bus 1 moved %0d completions in 600 cycles with requests held off",
                     fab_kind_count[1][1] - fab_start));
    ready_mode[1][0] = READY_ON;
    stop_traffic();
    wait_quiet(2000);

    // Single-class bursts
    traffic[0].only(KIND_REQUEST, 5);
    traffic[3].only(KIND_COMPLETION, 6);
    present_style[0] = STYLE_WAIT;
    present_style[3] = STYLE_WAIT;
    wait_cycles(300);
    rate_start = fab_kind_count[0][0];
    fab_start = fab_kind_count[3][1];
    wait_cycles(1000);
    rate = real'(fab_kind_count[0][0] - rate_start) / 1000.0;
    derived = real'(model.credit) / 14.0;
    if (derived > 1.0) derived = 1.0;
    $display("%0.3f ns   request burst %0.3f and completion burst %0.3f per cycle, %0d credits over a 14-cycle loop give %0.3f",
             $realtime, rate, real'(fab_kind_count[3][1] - fab_start) / 1000.0, model.credit, derived);
    $display("FIGURE request_burst_per_cycle %0.3f", rate);
    $display("FIGURE completion_burst_per_cycle %0.3f", real'(fab_kind_count[3][1] - fab_start) / 1000.0);
    if (rate < 0.9 * derived) fail($sformatf("R3_credit_rate: request burst %0.3f per cycle against %0.3f derived", rate, derived));
    stop_traffic();
    wait_quiet(2000);
    wait_queue_fill();
    fork
      slot_pairs(0);
      slot_pairs(1);
      slot_pairs(2);
      slot_pairs(3);
    join
    reg_check_status("after the credit runs", 0);
  endtask

  // Let a class ready fall: a ready that is high stays so until a transfer of its class
  task automatic lower_readies(int n, int lane);
    desc_t probe;
    ready_mode[n][0] = READY_OFF;
    ready_mode[n][1] = READY_OFF;
    wait_cycles(2);
    for (int k = 0; k < 2; k++) begin
      if (!(k == 0 ? fab_np_ready[n] : fab_cpl_ready[n])) continue;
      probe = stimulus.make(n, k == 0 ? KIND_REQUEST : KIND_COMPLETION, lane, 0, 0);
      send(n, probe);
      wait_delivered(probe, 200, "slot_pairs");
    end
  endtask

  task automatic wait_entry(int n, desc_t desc);
    wait_taken(n, desc, 400);
    wait_cycles(WAIT_ENTRY_CYCLES);
  endtask

  // Give up the held fillers: grant the lane of their write, drain them, then let the
  // readies fall again
  task automatic drain_fillers(int n, int filler_lane, int test_lane);
    int cycles = 0;
    lane_mode[filler_lane] = GRANT_FULL;
    ready_mode[n][0] = READY_ON;
    ready_mode[n][1] = READY_ON;
    while (model.held_count[n][0] + model.held_count[n][1] > 0 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 2000) fail($sformatf("slot_pairs: link %0d fillers still held after %0d cycles", n, cycles));
    lane_mode[filler_lane] = GRANT_OFF;
    lower_readies(n, test_lane);
  endtask

  // Slot reuse over every pair A < B of wait entries. Entries take the lowest free
  // slot, so with fillers held behind a posted write in every other slot below B, two
  // entries written together land in A and B, and an entry written once A is free
  // lands in A again, younger than the one in B. Link 0 checks the request order in
  // both directions, link 1 the completion order, link 2 a completion in B ahead of a
  // request reusing A, and link 3 a completion in A ahead of a request in B, the last
  // two with both readies raised together.
  task automatic slot_pairs(int n);
    int depth = 2 * model.credit;
    int filler_lane = 4 + n;
    int test_lane = (n + 1) % PORTS;
    int held [2];
    int room [2];
    kind_e first_kind = (n == 1 || n == 3) ? KIND_COMPLETION : KIND_REQUEST;
    kind_e second_kind = (n == 0 || n == 3) ? KIND_REQUEST : KIND_COMPLETION;
    desc_t older;
    desc_t younger;
    desc_t reuse;
    int class_index = (n == 1) ? 1 : 0;
    lane_mode[filler_lane] = GRANT_OFF;
    lower_readies(n, test_lane);

    // Credits left for fillers once the pair's own entries have theirs
    room[0] = model.credit - ((n == 0) ? 2 : (n == 1) ? 0 : 1);
    room[1] = model.credit - ((n == 1) ? 2 : (n == 0) ? 0 : 1);
    for (int a = 0; a < depth - 1; a++) begin
      // hold the fillers behind a posted write
      send(n, stimulus.make(n, KIND_POSTED, filler_lane, 0, 0));
      held = '{0, 0};
      for (int slot = 0; slot < a; slot++) add_filler(n, filler_lane, room, held);
      for (int b = a + 1; b < depth; b++) begin
        // write A, the filler of the slot below B, then B
        older = stimulus.make(n, first_kind, test_lane, 0, 0);
        send(n, older);
        if (b > a + 1) add_filler(n, filler_lane, room, held);
        younger = stimulus.make(n, second_kind, test_lane, 0, 0);
        send(n, younger);
        wait_entry(n, younger);

        // check the order of the pair, then free both slots
        case (n)
          0, 1: begin
            ready_raise[n][class_index] = 1;
            reuse = stimulus.make(n, first_kind, test_lane, 0, 0);
            send(n, reuse);
            wait_delivered(older, 200, "slot_pairs");
            wait_entry(n, reuse);
            ready_raise[n][class_index] = 1;
            wait_delivered(younger, 200, "slot_pairs");
            ready_raise[n][class_index] = 1;
            wait_delivered(reuse, 200, "slot_pairs");
          end
          2: begin
            ready_raise[n][0] = 1;
            reuse = stimulus.make(n, KIND_REQUEST, test_lane, 0, 0);
            send(n, reuse);
            wait_delivered(older, 200, "slot_pairs");
            wait_entry(n, reuse);
            ready_raise[n][0] = 1;
            ready_raise[n][1] = 1;
            wait_delivered(younger, 200, "slot_pairs");
            wait_delivered(reuse, 200, "slot_pairs");
          end
          default: begin
            ready_raise[n][0] = 1;
            ready_raise[n][1] = 1;
            wait_delivered(older, 200, "slot_pairs");
            wait_delivered(younger, 200, "slot_pairs");
          end
        endcase
      end
      drain_fillers(n, filler_lane, test_lane);
    end
    $display("%0.3f ns   link %0d: slot reuse over all %0d pairs of wait entries", $realtime, n, depth * (depth - 1) / 2);
  endtask

  // Send a filler of the class with more credit to spare
  task automatic add_filler(int n, int lane, int room [2], ref int held [2]);
    int k = (room[1] - held[1] >= room[0] - held[0]) ? 1 : 0;
    if (room[k] - held[k] <= 0) fail($sformatf("slot_pairs: link %0d has no credit for another filler", n));
    held[k]++;
    send(n, stimulus.make(n, k == 0 ? KIND_REQUEST : KIND_COMPLETION, lane, 0, 0));
  endtask

  // Fill every wait queue with both classes in random order, then drain it, first with
  // both readies high and then with random readies while blocked lanes open one by one.
  task automatic wait_queue_fill();
    desc_t fill [$];
    desc_t entry;
    int blocked [PORTS];
    int lane;
    int pick;
    for (int round = 0; round < 2; round++) begin
      $display("%0.3f ns   wait queues filled with both classes, round %0d", $realtime, round);
      for (int n = 0; n < PORTS; n++) begin
        blocked[n] = (n + 1 + random.below(7)) % LANES;
        if (round == 1) lane_mode[blocked[n]] = GRANT_OFF;
      end
      for (int n = 0; n < PORTS; n++) begin
        ready_mode[n][0] = READY_OFF;
        ready_mode[n][1] = READY_OFF;
        present_style[n] = STYLE_AWARE;
        if (round == 1) for (int i = 0; i < 3; i++) send(n, stimulus.make(n, KIND_POSTED, blocked[n], 0, 0));
        for (int i = 0; i <= model.credit; i++) begin
          for (int k = 0; k < 2; k++) begin
            lane = (round == 1 && random.percent(50)) ? blocked[n] : (n + 1 + random.below(7)) % LANES;
            fill.push_back(stimulus.make(n, k == 0 ? KIND_REQUEST : KIND_COMPLETION, lane, k == 1, 0));
          end
        end
        while (fill.size() > 0) begin
          pick = random.below(fill.size());
          entry = fill[pick];
          fill.delete(pick);
          send(n, entry);
        end
      end
      wait_cycles(300);
      for (int n = 0; n < PORTS; n++)
        $display("%0.3f ns   link %0d holds %0d requests and %0d completions", $realtime, n, model.held_count[n][0], model.held_count[n][1]);
      if (round == 0) begin
        set_readies(READY_ON);
      end else begin
        // Keep new entries arriving into freed slots while the blocked lanes open
        ready_pct = 50;
        set_readies(READY_RANDOM);
        for (int n = 0; n < PORTS; n++) begin
          traffic[n].uniform();
          traffic[n].posted_pct = 10;
          traffic[n].request_pct = 45;
          traffic[n].gaps = 0;
        end
        for (int n = 0; n < PORTS; n++) begin
          wait_cycles(60);
          lane_mode[blocked[n]] = GRANT_FULL;
        end
        wait_cycles(100);
        stop_traffic();
      end
      wait_quiet(2000);
      set_readies(READY_ON);
      for (int n = 0; n < PORTS; n++) present_style[n] = STYLE_WAIT;
    end
  endtask

  task automatic test_parity();
    desc_t word;
    desc_t writes [6];
    desc_t blocked;
    desc_t free;
    int port;
    int other;
    configure(0, 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);

    // Parity A on each queue
    for (int e = 0; e < LANES; e++) begin
      port = (e + 1) % PORTS;
      reg_write(REG_INJECT, 32'h1 | (32'(e) << 4));
      reg_check(REG_INJECT, "INJECT pending");
      for (int i = 0; i < 3; i++) send(port, stimulus.make(port, KIND_POSTED, e, 0, 0));
      wait_quiet(500);
      reg_check(REG_INJECT, "INJECT spent");
    end
    reg_check(REG_STATUS, "PERR_A on every lane");
    reg_check(REG_FATAL, "no lane stopped by parity A");
    reg_write(REG_STATUS, 32'h0000_00FF);
    reg_check(REG_STATUS, "PERR_A cleared");
    $display("%0.3f ns   parity A flagged on all eight lanes", $realtime);

    // Parity B on each queue stops the lane and keeps the requests behind it
    for (int e = 0; e < LANES; e++) begin
      port = (e + 1) % PORTS;
      other = (e + 2) % LANES;
      if (other == port) other = (other + 1) % LANES;
      lane_mode[e] = GRANT_OFF;
      reg_write(REG_INJECT, (e == 3 ? 32'h3 : 32'h2) | (32'(e) << 4));
      for (int i = 0; i < 6; i++) begin
        writes[i] = stimulus.make(port, KIND_POSTED, e, 0, 0);
        send(port, writes[i]);
      end
      blocked = stimulus.make(port, KIND_REQUEST, e, 0, 0);
      free = stimulus.make(port, KIND_COMPLETION, other, 1, 0);
      send(port, blocked);
      send(port, free);
      wait_delivered(free, 400, "R10_parity_b");
      lane_mode[e] = GRANT_FULL;
      wait_delivered(writes[0], 100, "R10_parity_b");
      wait_cycles(200);
      if (delivered(blocked)) fail($sformatf("R10_no_early_release: request behind lane %0d parity B error left", e));
      if (delivered(writes[5])) fail($sformatf("R10_lane_stop: lane %0d sent its last word after a parity B error", e));
      $display("%0.3f ns   lane %0d stopped after parity B", $realtime, e);
    end
    reg_check(REG_FATAL, "FATAL on every lane");
    reg_check(REG_STATUS, "PERR_B on every lane");
    for (int k = 0; k < 32; k++) reg_check(REG_SB + 12'(4 * k), "scoreboard after parity B");

    // Only a core reset restarts the lanes
    core_reset(170.0);
    wait_cycles(100);
    reg_check(REG_FATAL, "FATAL after core reset");
    reg_check(REG_STATUS, "STATUS after core reset");

    // Every lane carries a write again, sent there as the default egress
    for (int e = 0; e < LANES; e++) begin
      reg_write(REG_CTRL, 32'(e) << 4);
      word = stimulus.make((e + 1) % PORTS, KIND_POSTED, e, 0, 1);
      send((e + 1) % PORTS, word);
      wait_delivered(word, 200, "R10_restart");
    end
    reg_check_status("after parity runs", 0);
  endtask

  task automatic test_protocol();
    bit [31:0] status;
    configure(0, 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);

    // Grants without a request on idle lanes
    for (int e = 0; e < LANES; e++) begin
      wait_cycles(3);
      force_grant[e] = 1;
    end
    wait_cycles(20);
    reg_check(REG_STATUS, "GNT_ERR on every lane");
    reg_write(REG_STATUS, 32'h00FF_0000);
    reg_check(REG_STATUS, "GNT_ERR cleared");

    // Grants one cycle late on busy lanes
    set_lanes(GRANT_LATE);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
    wait_cycles(800);
    stop_traffic();
    set_lanes(GRANT_FULL);
    wait_quiet(2000);
    reg_check_status("after late grants", 0);

    // A status bit set again in the cycle it is cleared stays set
    force_grant_always[7] = 1;
    wait_cycles(10);
    reg_write(REG_STATUS, 32'h0080_0000);
    reg_read(REG_STATUS, status);
    if (!status[23]) fail("status_set_wins: GNT_ERR[7] cleared while grants without request kept arriving");
    force_grant_always[7] = 0;
    wait_cycles(10);
    reg_write(REG_STATUS, 32'h0080_0000);
    reg_check(REG_STATUS, "GNT_ERR cleared after the grants stopped");

    // Fabric readies that fall after every transfer and rise the cycle after
    set_readies(READY_ALTERNATE);
    set_lanes(GRANT_RANDOM);
    for (int n = 0; n < PORTS; n++) traffic[n].uniform();
    wait_cycles(1000);
    stop_traffic();
    set_lanes(GRANT_FULL);
    wait_quiet(3000);
    set_readies(READY_ON);
    reg_check_status("after alternating readies", 1);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit error;
    bit aborted;
    bit [11:0] unlisted [9] = '{12'h030, 12'h0FC, 12'h1A0, 12'h280, 12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h102};
    bit [11:0] address;
    desc_t word;
    reg_check_config("after reset");
    reg_check_status("after reset", 0);
    for (int k = 0; k < 32; k += 9) reg_check(REG_SB + 12'(4 * k), "after reset");

    // Unlisted addresses read 0 and refuse writes
    foreach (unlisted[i]) begin
      apb_access(1, unlisted[i], 32'hFFFF_FFFF, data, error, aborted);
      if (!error) fail($sformatf("register_unlisted: write to %h answered without apb_pslverr", unlisted[i]));
      apb_access(0, unlisted[i], 0, data, error, aborted);
      if (!error || data != 0) fail($sformatf("register_unlisted: read of %h gave %h, apb_pslverr %b", unlisted[i], data, error));
    end
    reg_check(REG_CTRL, "after unaligned writes");
    reg_check(REG_WIN, "after unaligned writes");

    // Writable bits, and read-only registers that ignore writes
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_write(REG_INJECT, 32'hFFFF_FFFF);
    for (int a = 0; a < 32; a++) reg_write(REG_WIN + 12'(4 * a), 32'hFFFF_FFFF);
    for (int w = 0; w < WINDOWS; w++) reg_write(REG_BUS + 12'(4 * w), 32'hFFFF_FFFF);
    reg_write(REG_FATAL, 32'hFFFF_FFFF);
    reg_write(REG_MISS + 12'h4, 32'hFFFF_FFFF);
    reg_write(REG_DESC + 12'h8, 32'hFFFF_FFFF);
    reg_write(REG_SB + 12'h54, 32'hFFFF_FFFF);
    reg_check_config("after writing ones");
    reg_check(REG_INJECT, "after writing ones");
    reg_check(REG_FATAL, "after writing ones");
    reg_check(REG_MISS + 12'h4, "after writing ones");
    reg_check(REG_DESC + 12'h8, "after writing ones");
    reg_check(REG_SB + 12'h54, "after writing ones");
    reg_write(REG_INJECT, 0);
    reg_check(REG_INJECT, "INJECT cleared by software");

    // Random accesses
    for (int i = 0; i < 20; i++) begin
      address = config_address(random.below(41));
      if (random.percent(50)) reg_write(address, 32'(random.next()));
      else reg_check(address, "random access");
    end

    // A descriptor in the first link cycle after a window write sees the new window
    reg_write(REG_CTRL, 0);
    for (int w = 0; w < 3; w++) reg_write(REG_WIN + 12'(16 * w + 4), 0);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);
    reg_write(REG_WIN + 12'h34, 32'h8000_0000 | 32'h000);
    reg_write(REG_WIN + 12'h3C, 32'h0000_0000);
    reg_write(REG_WIN + 12'h30, 32'h0500_0000);
    reg_write(REG_WIN + 12'h38, 32'h0500_00FF);
    word = stimulus.make_at(0, KIND_POSTED, {44'h0_0000_0500_0001, 20'h12345}, 0);
    send(0, word);
    wait_quiet(500);

    // Misses counted per port
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].uniform();
      traffic[n].miss_pct = 30;
    end
    wait_cycles(500);
    stop_traffic();
    wait_quiet(3000);
    reg_check_status("after counted misses", 0);
    counter_wrap();
  endtask

  // Drive every MISS_COUNT past its 16 bits with nothing routed. Link 0 sends posted
  // writes, which all go to the DEFAULT lane, and links 1 to 3 send requests and
  // completions, each on its own fabric bus, so all four miss in nearly every cycle.
  task automatic counter_wrap();
    int target = 65536 + 64;
    int limit = 100000;
    int cycles = 0;
    bit [31:0] data;
    ord_apb_request last;
    last = apb_post(APB_WRITE, 1, REG_CTRL, 32'h0000_0050);
    for (int w = 0; w < WINDOWS; w++) begin
      last = apb_post(APB_WRITE, 1, REG_WIN + 12'(16 * w + 4), 32'h0);
      last = apb_post(APB_WRITE, 1, REG_BUS + 12'(4 * w), 32'h0);
    end
    apb_wait(last);
    wait_cycles(8);
    set_lanes(GRANT_FULL);
    set_readies(READY_ON);
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].uniform();
      traffic[n].miss_pct = 100;
      traffic[n].gaps = 0;
      traffic[n].posted_pct = (n == 0) ? 100 : 0;
      traffic[n].request_pct = (n == 0) ? 0 : 50;
      present_style[n] = (n == 0) ? STYLE_WAIT : STYLE_AWARE;
    end
    $display("%0.3f ns   misses on every link until each count passes %0d", $realtime, target);
    while (cycles < limit && (model.misses_since_reset[0] < target || model.misses_since_reset[1] < target ||
                              model.misses_since_reset[2] < target || model.misses_since_reset[3] < target)) begin
      wait_cycles(256);
      cycles += 256;
    end
    stop_traffic();
    for (int n = 0; n < PORTS; n++) present_style[n] = STYLE_WAIT;
    wait_quiet(3000);
    for (int n = 0; n < PORTS; n++) begin
      reg_read(REG_MISS + 12'(4 * n), data);
      $display("%0.3f ns   MISS_COUNT %0d reads %0d after %0d misses, DESC_COUNT %0d counts %0d", $realtime, n, data,
               model.misses_since_reset[n], n, model.taken_since_reset[n]);
      if (model.misses_since_reset[n] < 65536 || data != 32'(16'(model.misses_since_reset[n])))
        fail($sformatf("miss_wrap: MISS_COUNT %0d reads %0d after %0d misses", n, data, model.misses_since_reset[n]));
    end
    reg_check_status("after the miss counts wrapped", 0);
  endtask

  task automatic random_segment(int cycles);
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].uniform();
      traffic[n].posted_pct = random.range(10, 80);
      traffic[n].request_pct = random.range(0, 100 - traffic[n].posted_pct);
      traffic[n].egress_mode = egress_mode_e'(random.below(3));
      traffic[n].egress = random.below(LANES);
      traffic[n].egress_mask = 8'(random.next()) | 8'h01;
      traffic[n].miss_pct = random.range(0, 20);
      traffic[n].idle_pct = random.percent(50) ? 0 : random.range(5, 60);
      traffic[n].gaps = random.percent(50);
      present_style[n] = random.percent(50) ? STYLE_WAIT : STYLE_AWARE;
      ready_mode[n][0] = random.percent(70) ? READY_RANDOM : READY_ALTERNATE;
      ready_mode[n][1] = random.percent(70) ? READY_RANDOM : READY_ON;
    end
    for (int e = 0; e < LANES; e++) lane_mode[e] = random.percent(20) ? GRANT_OFF : random.percent(50) ? GRANT_RANDOM : GRANT_FULL;
    grant_pct = random.range(20, 90);
    ready_pct = random.range(20, 90);
    $display("%0.3f ns   random segment of %0d cycles", $realtime, cycles);
    wait_cycles(cycles / 2);
    if (random.percent(40)) link_reset(random.below(PORTS), 20 + random.below(20), random.percent(30));
    wait_cycles(cycles / 2);
    for (int e = 0; e < LANES; e++) if (lane_mode[e] == GRANT_OFF) lane_mode[e] = GRANT_RANDOM;
    wait_cycles(cycles / 2);
  endtask

  task automatic test_random();
    configure(random.below(8), random.below(8));

    // Random windows may overlap
    for (int w = 0; w < WINDOWS; w++) begin
      if (random.percent(30)) begin
        reg_write(REG_WIN + 12'(16 * w), 32'(random.next()) & 32'h00FF_FFFF);
        reg_write(REG_WIN + 12'(16 * w + 8), 32'(random.next()) & 32'h00FF_FFFF);
        reg_write(REG_WIN + 12'(16 * w + 4), 32'h8000_0000 | 32'(random.below(8)));
        reg_write(REG_WIN + 12'(16 * w + 12), 32'(random.below(8)));
      end
    end
    for (int round = 0; round < 3; round++) begin
      random_segment(500);
      random_segment(500);
      stop_traffic();
      set_lanes(GRANT_FULL);
      set_readies(READY_ON);
      wait_quiet(6000, 1);
      reg_check_status("after random traffic", round == 2);
      reg_write(REG_CTRL, 32'(random.next()));
    end
  endtask

  // Run

  bit setup_done = 0;

  initial begin
    wait (setup_done);
    run_core_clock(random.below(1000) * 0.001 * core_period);
  end

  initial begin
    wait (setup_done);
    run_apb_clock(random.below(1000) * 0.001 * apb_period);
  end

  for (genvar n = 0; n < PORTS; n++) begin : link_clock
    initial begin
      wait (setup_done);
      run_link_clock(n, random.below(1000) * 0.001 * link_period[n]);
    end
  end

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  initial begin
    bit known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    link_period[0] = core_period * 0.9997;
    link_period[1] = core_period * 1.0003;
    link_period[2] = core_period * 0.99985;
    link_period[3] = core_period * 1.00015;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    stimulus = new(model, random);
    for (int n = 0; n < PORTS; n++) begin
      traffic[n] = new();
      link_valid[n] = 0;
      link_data[n] = 0;
      present_style[n] = STYLE_WAIT;
      presented_index[n] = -1;
      presented_aware[n] = 0;
      link_hold[n] = 0;
      gap_slot[n] = random.below(130);
      core_low_edges[n] = 0;
      link_low_edges[n] = 0;
      quiet_edges[n] = 0;
      rise_wait[n] = 0;
      rise_credit[n] = 0;
      first_take_pending[n] = 0;
      intake_watch[n] = 0;
      for (int k = 0; k < 3; k++) taken_kind[n][k] = 0;
      for (int k = 0; k < 2; k++) begin
        short_edges[n][k] = 0;
        ready_mode[n][k] = READY_OFF;
        ready_raise[n][k] = 0;
        fab_kind_count[n][k] = 0;
      end
    end
    for (int e = 0; e < LANES; e++) begin
      lane_mode[e] = GRANT_FULL;
      lane_stop_from[e] = 0;
    end
    $display("%0.3f ns   test %s seed %0d core period %0.4f ns", $realtime, test_name, seed, core_period);

    setup_done = 1;
    known = test_name inside {"workload", "reset_link", "reset_core", "reset_apb", "routing", "queues", "credits", "parity",
                              "protocol", "registers", "random"};
    if (!known) fail($sformatf("bench: unknown test %s", test_name));

    bring_up();
    case (test_name)
      "workload": test_workload();
      "reset_link": test_reset_link();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "routing": test_routing();
      "queues": test_queues();
      "credits": test_credits();
      "parity": test_parity();
      "protocol": test_protocol();
      "registers": test_registers();
      "random": test_random();
      default: ;
    endcase
    $display("%0.3f ns   %0d taken, %0d delivered, %0d lost to resets, %0d core cycles",
             $realtime, model.taken_total, model.delivered_total, model.lost_total, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
