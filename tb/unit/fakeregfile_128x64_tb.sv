// Register file model bench

module fakeregfile_128x64_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        clk_late;
  logic        clk_later;
  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata_read_first;
  logic [63:0] rdata_write_first;
  logic        four_state_probe;
  bit          four_state;
  int          passed;
  int          failed;
  int          skipped;
  logic [63:0] shadow [128];

  // Delay the clock by delta cycles so that one copy reads before its write
  // side sees the edge and the other copy writes first.
  assign clk_late = clk;
  assign clk_later = clk_late;

  fakeregfile_128x64 u_read_first (
    .rclk(clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata_read_first),
    .wclk(clk_later),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

  fakeregfile_128x64 u_write_first (
    .rclk(clk_later),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata_write_first),
    .wclk(clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $realtime);
    end
  endtask

  // compare both copies against one expected word
  task automatic check_read(input string name, input logic [63:0] expected);
    check({name, " read first"}, rdata_read_first === expected);
    check({name, " write first"}, rdata_write_first === expected);
  endtask

  task automatic check_unknown(input string name);
    if (four_state) begin
      check({name, " read first"}, $isunknown(rdata_read_first));
      check({name, " write first"}, $isunknown(rdata_write_first));
    end else begin
      skipped += 2;
    end
  endtask

  // drive one cycle of both ports
  task automatic cycle(input logic read, input logic [6:0] read_address, input logic write,
                       input logic [6:0] write_address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ren = read;
    raddr = read_address;
    wen = write;
    waddr = write_address;
    wdata = data;
    wmask = mask;
    if (write) begin
      shadow[write_address] = (shadow[write_address] & ~mask) | (data & mask);
    end
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle();
    cycle(1'b0, 7'd0, 1'b0, 7'd0, 64'd0, 64'd0);
  endtask

  initial begin
    logic [63:0] held;
    logic [63:0] word;
    four_state = $isunknown(four_state_probe);
    $display("simulator has %s states", four_state ? "four" : "two");
    ren = 1'b0;
    wen = 1'b0;
    raddr = '0;
    waddr = '0;
    wdata = '0;
    wmask = '0;
    for (int index = 0; index < 128; index++) begin
      shadow[index] = 'x;
    end

    $display("unwritten contents");
    cycle(1'b1, 7'd5, 1'b0, 7'd0, 64'd0, 64'd0);
    check_unknown("unwritten word");

    $display("write every address and read it back");
    for (int index = 0; index < 128; index++) begin
      word = {$urandom, $urandom};
      cycle(1'b0, 7'd0, 1'b1, 7'(index), word, '1);
    end
    for (int index = 0; index < 128; index++) begin
      cycle(1'b1, 7'(index), 1'b0, 7'd0, 64'd0, 64'd0);
      check_read($sformatf("read %0d", index), shadow[index]);
    end

    $display("hold with the read enable low");
    cycle(1'b1, 7'd10, 1'b0, 7'd0, 64'd0, 64'd0);
    held = shadow[10];
    cycle(1'b0, 7'd11, 1'b1, 7'd10, 64'h0123_4567_89ab_cdef, '1);
    check_read("hold over a write to the held address", held);
    cycle(1'b0, 7'd12, 1'b0, 7'd0, 64'd0, 64'd0);
    check_read("hold over an address change", held);
    repeat (5) begin
      idle();
    end
    check_read("hold over idle cycles", held);
    cycle(1'b1, 7'd10, 1'b0, 7'd0, 64'd0, 64'd0);
    check_read("read after hold", 64'h0123_4567_89ab_cdef);

    $display("write mask");
    cycle(1'b0, 7'd0, 1'b1, 7'd20, 64'hffff_ffff_ffff_ffff, '1);
    cycle(1'b0, 7'd0, 1'b1, 7'd20, 64'h0000_0000_0000_0000, 64'h00ff_00ff_00ff_00ff);
    cycle(1'b1, 7'd20, 1'b0, 7'd0, 64'd0, 64'd0);
    check_read("masked clear", 64'hff00_ff00_ff00_ff00);
    cycle(1'b0, 7'd0, 1'b1, 7'd20, 64'h1234_5678_9abc_def0, 64'h0);
    cycle(1'b1, 7'd20, 1'b0, 7'd0, 64'd0, 64'd0);
    check_read("empty mask", 64'hff00_ff00_ff00_ff00);
    for (int trial = 0; trial < 32; trial++) begin
      int address;
      address = $urandom_range(127);
      cycle(1'b0, 7'd0, 1'b1, 7'(address), {$urandom, $urandom}, {$urandom, $urandom});
      cycle(1'b1, 7'(address), 1'b0, 7'd0, 64'd0, 64'd0);
      check_read($sformatf("random mask %0d", trial), shadow[address]);
    end

    $display("read before write on one edge, other address");
    held = shadow[30];
    cycle(1'b1, 7'd30, 1'b1, 7'd31, 64'hdead_beef_0000_0001, '1);
    check_read("read beside a write", held);
    cycle(1'b1, 7'd31, 1'b0, 7'd0, 64'd0, 64'd0);
    check_read("written word beside the read", 64'hdead_beef_0000_0001);

    $display("same-address collision");
    cycle(1'b1, 7'd40, 1'b1, 7'd40, 64'hcafe_f00d_0000_0002, '1);
    check_unknown("collision");
    idle();
    check_unknown("collision held with the read enable low");
    cycle(1'b1, 7'd40, 1'b0, 7'd0, 64'd0, 64'd0);
    check_read("read after collision", 64'hcafe_f00d_0000_0002);
    cycle(1'b1, 7'd41, 1'b1, 7'd41, 64'h0, 64'h0);
    check_unknown("collision with an empty mask");
    cycle(1'b1, 7'd42, 1'b1, 7'd43, 64'h5555_aaaa_5555_aaaa, '1);
    check_read("clean read after collision", shadow[42]);

    $display("back-to-back write and read stream");
    for (int index = 0; index < 64; index++) begin
      cycle(1'b1, 7'(index + 63), 1'b1, 7'(index + 64), {32'(index), $urandom}, '1);
      if (index > 0) begin
        check_read($sformatf("stream %0d", index), shadow[index + 63]);
      end
    end

    if (failed != 0) begin
      $error("register file model bench failed");
    end
    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    $finish;
  end

  // stop a hung run
  initial begin
    #10000;
    $error("watchdog expired");
    $finish;
  end

endmodule
