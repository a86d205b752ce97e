// Crossbar bench

module ord_xbar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ord_pkg::*;

  localparam int Depth = 128;

  logic                          clk;
  logic                          rst_n;
  logic [Ports-1:0]              enq_valid;
  logic [Ports*EgressWidth-1:0]  enq_egress;
  logic [Ports*EnqWidth-1:0]     enq_word;
  logic [Ports-1:0]              enq_ready;
  logic                          inject_a;
  logic                          inject_b;
  logic [2:0]                    inject_egress;
  logic                          inject_done;
  logic [Egresses-1:0]           push_valid;
  logic [Egresses*WordWidth-1:0] push_word;
  logic [Egresses-1:0]           pop;

  ord_xbar dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_egress(enq_egress),
    .enq_word(enq_word),
    .enq_ready(enq_ready),
    .inject_a(inject_a),
    .inject_b(inject_b),
    .inject_egress(inject_egress),
    .inject_done(inject_done),
    .push_valid(push_valid),
    .push_word(push_word),
    .pop(pop)
  );

  // test controls, changed on the falling edge
  int          send_percent [Ports];
  int          pop_percent [Egresses];
  logic [7:0]  egress_mask [Ports];
  bit          fixed_egress;
  int          fixed_choice [Ports];

  // bench state
  logic [EnqWidth-1:0] expected [Ports][Egresses][$];
  int          held [Egresses];
  int          peak_held [Egresses];
  int          sent [Ports];
  int          received [Egresses];
  int          ready_low [Ports];
  int          serial [Ports][Egresses];
  int          last_ingress [Egresses];
  int          rotation_breaks [Egresses];
  int          bad_parity_words [Egresses];
  int          flipped_a;
  int          flipped_b;
  int          done_pulses;
  bit          expect_flip;
  longint      cycle;
  int          passed;
  int          failed;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  function automatic logic [EnqWidth-1:0] make_word(int port, int egress, int number);
    logic [EnqWidth-1:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[123:112] = 12'(number);
    word[1:0] = 2'(port);
    word[4:2] = 3'(egress);
    word[20:5] = 16'(number);
    return word;
  endfunction

  function automatic int pick_egress(int port);
    int choice;
    if (fixed_egress) begin
      return fixed_choice[port];
    end
    do begin
      choice = $urandom_range(Egresses - 1);
    end while (!egress_mask[port][choice]);
    return choice;
  endfunction

  // drive each port as the partition does: hold the word until it is taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int port = 0; port < Ports; port++) begin
      if (!rst_n) begin
        enq_valid[port] <= 1'b0;
      end else begin
        if (enq_valid[port] && enq_ready[port]) begin
          expected[port][enq_egress[3*port +: 3]].push_back(enq_word[EnqWidth*port +: EnqWidth]);
          sent[port]++;
        end
        if (enq_valid[port] && !enq_ready[port]) begin
          ready_low[port]++;
        end
        if (!enq_valid[port] || enq_ready[port]) begin
          if ($urandom_range(99) < send_percent[port] && egress_mask[port] != '0) begin
            int egress;
            egress = pick_egress(port);
            enq_valid[port] <= 1'b1;
            enq_egress[3*port +: 3] <= 3'(egress);
            enq_word[EnqWidth*port +: EnqWidth] <= make_word(port, egress, serial[port][egress]);
            serial[port][egress]++;
          end else begin
            enq_valid[port] <= 1'b0;
          end
        end
      end
    end
  end

  // model the queues: check each word and pop at the set rate
  always @(posedge clk) begin
    for (int egress = 0; egress < Egresses; egress++) begin
      if (!rst_n) begin
        pop[egress] <= 1'b0;
        held[egress] = 0;
      end else begin
        int level;
        level = held[egress];
        if (push_valid[egress]) begin
          logic [WordWidth-1:0] word;
          int ingress;
          word = push_word[WordWidth*egress +: WordWidth];
          ingress = int'(word[126:125]);
          received[egress]++;
          level++;
          if (^word[63:0] || ^word[127:64]) begin
            bad_parity_words[egress]++;
            if (^word[63:0]) begin
              flipped_a++;
            end
            if (^word[127:64]) begin
              flipped_b++;
            end
          end
          if (expected[ingress][egress].size() == 0) begin
            check(1'b0, $sformatf("egress %0d word from port %0d was never sent", egress, ingress));
          end else begin
            logic [EnqWidth-1:0] want;
            want = expected[ingress][egress].pop_front();
            check({word[124:64], word[62:0]} == want,
                  $sformatf("egress %0d word from port %0d out of order or changed", egress, ingress));
          end
          if (last_ingress[egress] >= 0 && ingress != (last_ingress[egress] + 1) % Ports) begin
            rotation_breaks[egress]++;
          end
          last_ingress[egress] = ingress;
        end
        if (pop[egress]) begin
          level--;
        end
        if (level > Depth) begin
          check(1'b0, $sformatf("queue %0d holds %0d words", egress, level));
        end
        if (level > peak_held[egress]) begin
          peak_held[egress] = level;
        end
        held[egress] = level;
        pop[egress] <= level > 0 && $urandom_range(99) < pop_percent[egress];
      end
    end
  end

  // act as the register block: clear the request when the crossbar reports it
  always @(posedge clk) begin
    if (inject_done) begin
      done_pulses++;
      inject_a <= 1'b0;
      inject_b <= 1'b0;
    end
  end

  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic set_all(int send, int pops);
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = send;
      egress_mask[port] = 8'hFF;
    end
    for (int egress = 0; egress < Egresses; egress++) begin
      pop_percent[egress] = pops;
    end
    fixed_egress = 1'b0;
  endtask

  task automatic clear_counts();
    for (int port = 0; port < Ports; port++) begin
      sent[port] = 0;
      ready_low[port] = 0;
    end
    for (int egress = 0; egress < Egresses; egress++) begin
      received[egress] = 0;
      peak_held[egress] = 0;
      rotation_breaks[egress] = 0;
      last_ingress[egress] = -1;
      bad_parity_words[egress] = 0;
    end
    flipped_a = 0;
    flipped_b = 0;
    done_pulses = 0;
  endtask

  // stop sending and let every queue empty
  task automatic drain();
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = 0;
    end
    for (int egress = 0; egress < Egresses; egress++) begin
      pop_percent[egress] = 100;
    end
    settle(Depth * 2 + 20);
    for (int port = 0; port < Ports; port++) begin
      for (int egress = 0; egress < Egresses; egress++) begin
        check(expected[port][egress].size() == 0,
              $sformatf("port %0d egress %0d has %0d words left", port, egress, expected[port][egress].size()));
      end
    end
  endtask

  function automatic int total_sent();
    int sum = 0;
    for (int port = 0; port < Ports; port++) begin
      sum += sent[port];
    end
    return sum;
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    inject_a = 1'b0;
    inject_b = 1'b0;
    inject_egress = '0;
    pop = '0;
    set_all(0, 100);
    clear_counts();
    for (int port = 0; port < Ports; port++) begin
      for (int egress = 0; egress < Egresses; egress++) begin
        serial[port][egress] = 0;
      end
    end
    settle(5);
    rst_n = 1'b1;
    settle(3);

    // full rate without conflicts: port N writes egresses 2N and 2N+1
    $display("test full_rate");
    clear_counts();
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = 100;
      egress_mask[port] = 8'b11 << (2 * port);
    end
    settle(1000);
    for (int port = 0; port < Ports; port++) begin
      check(ready_low[port] == 0, $sformatf("port %0d saw ready low %0d times at full rate", port, ready_low[port]));
      check(sent[port] >= 998, $sformatf("port %0d sent %0d words in 1000 cycles", port, sent[port]));
    end
    $display("  words per port in 1000 cycles: %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
    drain();

    // all ports on one egress: the grants must rotate
    $display("test fairness");
    clear_counts();
    fixed_egress = 1'b1;
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = 100;
      egress_mask[port] = 8'hFF;
      fixed_choice[port] = 6;
    end
    settle(20);
    for (int egress = 0; egress < Egresses; egress++) begin
      rotation_breaks[egress] = 0;
    end
    settle(400);
    check(rotation_breaks[6] == 0, $sformatf("grant rotation broken %0d times", rotation_breaks[6]));
    check(sent[0] >= 100 && sent[1] >= 100 && sent[2] >= 100 && sent[3] >= 100,
          $sformatf("shares %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]));
    $display("  words per port in 420 cycles: %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
    drain();

    // full queue: queue 3 stops, port 0 blocks behind it, port 1 goes on
    $display("test full_queue");
    clear_counts();
    fixed_egress = 1'b1;
    pop_percent[3] = 0;
    fixed_choice[0] = 3;
    fixed_choice[1] = 4;
    fixed_choice[2] = 3;
    fixed_choice[3] = 5;
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = 100;
    end
    settle(300);
    check(peak_held[3] == Depth, $sformatf("queue 3 filled to %0d words", peak_held[3]));
    check(held[3] == Depth, $sformatf("queue 3 holds %0d words while stopped", held[3]));
    // port 0 now turns to egress 4 behind its blocked heads
    fixed_choice[0] = 4;
    fixed_choice[2] = 3;
    settle(50);
    begin
      int port0_before;
      int port1_before;
      port0_before = sent[0];
      port1_before = received[4];
      settle(100);
      check(sent[0] == port0_before, "port 0 passed its blocked head");
      check(received[4] - port1_before >= 99, $sformatf("port 1 got %0d words through beside the full queue", received[4] - port1_before));
    end
    check(held[3] == Depth, $sformatf("queue 3 holds %0d words", held[3]));
    pop_percent[3] = 30;
    settle(200);
    check(peak_held[3] == Depth, $sformatf("queue 3 peak %0d with slow pops", peak_held[3]));
    drain();

    // parity injection on each bit
    $display("test injection");
    clear_counts();
    fixed_egress = 1'b1;
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = 100;
      fixed_choice[port] = (port == 0) ? 5 : 2;
    end
    settle(10);
    inject_egress = 3'd5;
    inject_a = 1'b1;
    settle(20);
    check(flipped_a == 1 && flipped_b == 0 && done_pulses == 1,
          $sformatf("parity A injection flipped %0d A and %0d B with %0d done pulses", flipped_a, flipped_b, done_pulses));
    check(bad_parity_words[5] == 1 && bad_parity_words[2] == 0, "injection hit the wrong lane");
    inject_b = 1'b1;
    settle(20);
    check(flipped_a == 1 && flipped_b == 1 && done_pulses == 2, "parity B injection");
    inject_a = 1'b1;
    inject_b = 1'b1;
    inject_egress = 3'd2;
    settle(20);
    check(flipped_a == 2 && flipped_b == 2 && done_pulses == 3 && bad_parity_words[2] == 1, "both parities at once");
    // a request with no traffic waits for the next word
    for (int port = 0; port < Ports; port++) begin
      send_percent[port] = 0;
    end
    settle(10);
    inject_egress = 3'd7;
    inject_a = 1'b1;
    settle(20);
    check(done_pulses == 3 && inject_a, "injection fired with no word");
    fixed_choice[3] = 7;
    send_percent[3] = 100;
    settle(20);
    check(done_pulses == 4 && bad_parity_words[7] == 1 && !inject_a, "injection on the first word after a pause");
    drain();

    // random traffic with stalls
    $display("test random");
    clear_counts();
    for (int round = 0; round < 40; round++) begin
      fixed_egress = 1'b0;
      for (int port = 0; port < Ports; port++) begin
        send_percent[port] = $urandom_range(100);
        egress_mask[port] = 8'($urandom_range(255)) | 8'(1 << $urandom_range(7));
      end
      for (int egress = 0; egress < Egresses; egress++) begin
        pop_percent[egress] = ($urandom_range(3) == 0) ? 0 : $urandom_range(100);
      end
      settle(500);
    end
    $display("  %0d words sent", total_sent());
    check(total_sent() > 10000, "random traffic volume");
    drain();
    check(bad_parity_words[0] + bad_parity_words[1] + bad_parity_words[2] + bad_parity_words[3]
          + bad_parity_words[4] + bad_parity_words[5] + bad_parity_words[6] + bad_parity_words[7] == 0,
          "parity error without injection");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
