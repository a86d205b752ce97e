// Unknown-output check after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real LINK_PERIOD [4] = '{0.9997, 1.0003, 0.9999, 1.0001};
  localparam int CYCLES_AFTER_RESET = 300;
  localparam int REPORT_LIMIT = 8;

  // clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic lclk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic core_rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic lrst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // link, fabric and scheduler sides
  logic link_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [111:0] link_data [4] = '{112'd0, 112'd0, 112'd0, 112'd0};
  logic link_ready [4];
  logic link_np_ready [4];
  logic link_cpl_ready [4];
  logic fab_valid [4];
  logic [111:0] fab_data [4];
  logic [7:0] sched_req;
  logic [7:0] sched_gnt = '0;
  logic [7:0] sched_valid;
  logic [895:0] sched_data;
  logic [23:0] sched_src;
  logic [7:0] sched_perr;

  // APB and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [19:0] scan_out;

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int reports = 0;
  int fabric_words = 0;
  int scheduler_words = 0;
  string resets [6] = '{"lrst0_n", "lrst1_n", "lrst2_n", "lrst3_n", "core_rst_n", "prst_n"};

  sitar_ord dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lclk0(lclk[0]),
    .lrst0_n(lrst_n[0]),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_ready(link_ready[0]),
    .link0_np_ready(link_np_ready[0]),
    .link0_cpl_ready(link_cpl_ready[0]),
    .lclk1(lclk[1]),
    .lrst1_n(lrst_n[1]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_ready(link_ready[1]),
    .link1_np_ready(link_np_ready[1]),
    .link1_cpl_ready(link_cpl_ready[1]),
    .lclk2(lclk[2]),
    .lrst2_n(lrst_n[2]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_ready(link_ready[2]),
    .link2_np_ready(link_np_ready[2]),
    .link2_cpl_ready(link_cpl_ready[2]),
    .lclk3(lclk[3]),
    .lrst3_n(lrst_n[3]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_ready(link_ready[3]),
    .link3_np_ready(link_np_ready[3]),
    .link3_cpl_ready(link_cpl_ready[3]),
    .fab0_valid(fab_valid[0]),
    .fab0_data(fab_data[0]),
    .fab0_np_ready(1'b1),
    .fab0_cpl_ready(1'b1),
    .fab1_valid(fab_valid[1]),
    .fab1_data(fab_data[1]),
    .fab1_np_ready(1'b1),
    .fab1_cpl_ready(1'b1),
    .fab2_valid(fab_valid[2]),
    .fab2_data(fab_data[2]),
    .fab2_np_ready(1'b1),
    .fab2_cpl_ready(1'b1),
    .fab3_valid(fab_valid[3]),
    .fab3_data(fab_data[3]),
    .fab3_np_ready(1'b1),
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
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // run the clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  for (genvar port = 0; port < 4; port++) begin : g_link
    always #(LINK_PERIOD[port] / 2) lclk[port] = ~lclk[port];

    // Offer a random descriptor in about half the cycles. Its address
    // falls in one of the eight windows set up below.
    always @(posedge lclk[port]) begin
      link_valid[port] <= ($urandom % 2) == 0;
      link_data[port][111:110] <= 2'($urandom % 3);
      link_data[port][109] <= 1'b0;
      link_data[port][108] <= 1'($urandom);
      link_data[port][107:44] <= {33'd0, 11'($urandom), 20'($urandom)};
      link_data[port][43:0] <= {12'($urandom), 32'($urandom)};
    end
  end

  // grant every request in the next cycle
  always @(posedge core_clk) begin
    sched_gnt <= sched_req;
  end

  // name the unknown control outputs, and data that its valid qualifies
  function automatic string unknown_outputs();
    string names = "";
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(link_ready[port])) names = {names, $sformatf(" link%0d_ready", port)};
      if ($isunknown(link_np_ready[port])) names = {names, $sformatf(" link%0d_np_ready", port)};
      if ($isunknown(link_cpl_ready[port])) names = {names, $sformatf(" link%0d_cpl_ready", port)};
      if ($isunknown(fab_valid[port])) names = {names, $sformatf(" fab%0d_valid", port)};
      if (fab_valid[port] === 1'b1 && $isunknown(fab_data[port])) names = {names, $sformatf(" fab%0d_data", port)};
    end
    for (int lane = 0; lane < 8; lane++) begin
      if ($isunknown(sched_req[lane])) names = {names, $sformatf(" sched_req[%0d]", lane)};
      if ($isunknown(sched_valid[lane])) names = {names, $sformatf(" sched_valid[%0d]", lane)};
      if ($isunknown(sched_perr[lane])) names = {names, $sformatf(" sched_perr[%0d]", lane)};
      if (sched_valid[lane] === 1'b1 && $isunknown({sched_data[112 * lane +: 112], sched_src[3 * lane +: 3]})) begin
        names = {names, $sformatf(" sched_data/src lane %0d", lane)};
      end
    end
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    if (apb_pready === 1'b1 && $isunknown(apb_prdata)) names = {names, " apb_prdata"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // check every output in every core cycle once checking has begun
  always @(negedge core_clk) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      checked_cycles++;
      for (int port = 0; port < 4; port++) begin
        fabric_words += int'(fab_valid[port] === 1'b1);
      end
      for (int lane = 0; lane < 8; lane++) begin
        scheduler_words += int'(sched_valid[lane] === 1'b1);
      end
      if (names != "") begin
        unknown_cycles++;
        if (reports < REPORT_LIMIT) begin
          reports++;
          $display("xcheck: unknown at %0.1f ns:%s", $realtime, names);
        end
      end
    end
  end

  // one APB transfer, with a bound on its wait states
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data);
    int waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (waits >= 100) begin
      $error("xcheck: APB transfer to 0x%03h never ended", address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // set the station and eight windows that split the low addresses
  task automatic configure();
    apb_transfer(1'b1, 12'h000, 32'h0000_0010);
    for (int window = 0; window < 8; window++) begin
      apb_transfer(1'b1, 12'(12'h100 + 16 * window), 32'(window << 8));
      apb_transfer(1'b1, 12'(12'h104 + 16 * window), 32'h8000_0000);
      apb_transfer(1'b1, 12'(12'h108 + 16 * window), 32'((window << 8) | 8'hff));
      apb_transfer(1'b1, 12'(12'h10c + 16 * window), 32'h0000_0000);
    end
  endtask

  // assert one reset for its width, then run on
  task automatic pulse(input string name);
    $display("xcheck: %s asserted at %0.1f ns", name, $realtime);
    case (name)
      "core_rst_n": begin
        core_rst_n = 1'b0;
        #(16 * APB_PERIOD);
        core_rst_n = 1'b1;
      end
      "prst_n": begin
        prst_n = 1'b0;
        #(16 * APB_PERIOD);
        prst_n = 1'b1;
      end
      default: begin
        int port = name.substr(4, 4).atoi();
        lrst_n[port] = 1'b0;
        #(20 * LINK_PERIOD[port]);
        lrst_n[port] = 1'b1;
      end
    endcase
    $display("xcheck: %s released at %0.1f ns", name, $realtime);

    // access the registers in the first cycle after the release
    apb_transfer(1'b0, 12'h008, 32'd0);
    repeat (CYCLES_AFTER_RESET) @(posedge core_clk);
  endtask

  initial begin
    // reset every domain at power-up, and check from the release on
    $display("xcheck: every reset asserted at power-up");
    #(20 * APB_PERIOD);
    lrst_n = '{1'b1, 1'b1, 1'b1, 1'b1};
    core_rst_n = 1'b1;
    prst_n = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;
    $display("xcheck: every reset released at %0.1f ns, checking every core cycle", $realtime);
    repeat (40) @(posedge pclk);
    configure();
    repeat (CYCLES_AFTER_RESET) @(posedge core_clk);

    // reset each domain alone in the middle of traffic
    foreach (resets[index]) begin
      pulse(resets[index]);
      if (resets[index] == "core_rst_n") begin
        configure();
      end
    end

    $display("xcheck: %0d core cycles checked, %0d with an unknown output", checked_cycles, unknown_cycles);
    $display("xcheck: %0d descriptors on the fabric buses and %0d on the scheduler lanes", fabric_words, scheduler_words);
    if (fabric_words == 0 || scheduler_words == 0) begin
      $error("xcheck: no descriptor left on a fabric bus or on a scheduler lane");
    end
    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #50000;
    $error("xcheck: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
