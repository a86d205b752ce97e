// Scoreboard bench

module ord_scoreboard_tb;

  logic         clk;
  logic         rst_n;
  logic [3:0]   enq_fire;
  logic [11:0]  enq_egress;
  logic [7:0]   dep_fire;
  logic [15:0]  dep_ingress;
  logic [95:0]  dep_token;
  logic [383:0] dep_token_out;
  logic [31:0]  dep_valid_out;
  logic [255:0] count_out;
  logic [7:0]   token_err;

  ord_scoreboard dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .enq_fire(enq_fire),
    .enq_egress(enq_egress),
    .dep_fire(dep_fire),
    .dep_ingress(dep_ingress),
    .dep_token(dep_token),
    .dep_token_out(dep_token_out),
    .dep_valid_out(dep_valid_out),
    .count_out(count_out),
    .token_err(token_err)
  );

  // track each ingress and egress
  int          count [4][8];
  int          departed [4][8];
  bit          departed_valid [4][8];
  bit [7:0]    token_err_expected;
  bit [7:0]    token_err_next;
  bit [7:0]    token_err_later;
  int          passed;
  int          failed;
  int          error_limit;
  int          mismatch_percent;
  int          depart_percent;
  int          arrive_percent;
  int          token_errors_seen;
  int          both_seen;
  bit          single_port;
  int          wraps_seen;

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
        $display("FAIL %s at %0t", name, $realtime);
      end
    end
  endtask

  function automatic int next_token(input int port, input int egress);
    return departed_valid[port][egress] ? (departed[port][egress] + 1) % 4096 : 0;
  endfunction

  // drive arrivals and departures in the middle of each cycle
  always @(negedge clk) begin
    logic [3:0]  fire;
    logic [11:0] egresses;
    logic [7:0]  leave;
    logic [15:0] ingresses;
    logic [95:0] tokens;
    for (int port = 0; port < 4; port++) begin
      fire[port] = $urandom_range(99) < arrive_percent;
      egresses[3*port +: 3] = 3'($urandom);
    end
    for (int egress = 0; egress < 8; egress++) begin
      int port;
      port = single_port ? 0 : $urandom_range(3);
      leave[egress] = $urandom_range(99) < depart_percent
                      && (count[port][egress] > 0 || single_port || $urandom_range(9) == 0);
      ingresses[2*egress +: 2] = 2'(port);
      tokens[12*egress +: 12] = 12'(next_token(port, egress));
      if ($urandom_range(99) < mismatch_percent) begin
        tokens[12*egress +: 12] = 12'($urandom);
      end
    end
    enq_fire <= rst_n ? fire : 4'd0;
    enq_egress <= egresses;
    dep_fire <= rst_n ? leave : 8'd0;
    dep_ingress <= ingresses;
    dep_token <= tokens;
  end

  // compare every register, then step the reference
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        for (int egress = 0; egress < 8; egress++) begin
          count[port][egress] = 0;
          departed[port][egress] = 0;
          departed_valid[port][egress] = 1'b0;
        end
      end
      token_err_expected = '0;
      token_err_next = '0;
      token_err_later = '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        for (int egress = 0; egress < 8; egress++) begin
          int pair;
          pair = 8 * port + egress;
          check("count", count_out[8*pair +: 8] === 8'(count[port][egress]));
          check("departed token valid", dep_valid_out[pair] === departed_valid[port][egress]);
          check("departed token", dep_token_out[12*pair +: 12] === 12'(departed[port][egress]));
        end
      end
      check("token error", token_err === token_err_expected);
      token_errors_seen += $countones(token_err);
      token_err_expected = token_err_later;
      token_err_later = token_err_next;

      for (int egress = 0; egress < 8; egress++) begin
        int port;
        int token;
        port = int'(dep_ingress[2*egress +: 2]);
        token = next_token(port, egress);
        token_err_next[egress] = dep_fire[egress] && int'(dep_token[12*egress +: 12]) != token;
        if (dep_fire[egress]) begin
          if (enq_fire[port] && int'(enq_egress[3*port +: 3]) == egress) begin
            both_seen++;
          end
          count[port][egress] = (count[port][egress] + 255) % 256;
          wraps_seen += int'(departed_valid[port][egress] && token == 0);
          departed[port][egress] = token;
          departed_valid[port][egress] = 1'b1;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (enq_fire[port]) begin
          int egress;
          egress = int'(enq_egress[3*port +: 3]);
          count[port][egress] = (count[port][egress] + 1) % 256;
        end
      end
    end
  end

  task automatic step(input int count_of_cycles);
    repeat (count_of_cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  initial begin
    error_limit = 20;
    arrive_percent = 0;
    depart_percent = 0;
    mismatch_percent = 0;
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;

    $display("arrivals only");
    arrive_percent = 50;
    step(100);

    $display("arrivals and departures with matching tokens");
    depart_percent = 60;
    step(2000);

    $display("departures outrun arrivals");
    arrive_percent = 20;
    depart_percent = 100;
    step(500);

    $display("token mismatches");
    arrive_percent = 60;
    depart_percent = 60;
    mismatch_percent = 10;
    step(2000);
    check("token errors raised", token_errors_seen > 0);

    $display("reset in mid-traffic");
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    check("registers cleared by reset", count_out == '0 && dep_valid_out == '0 && dep_token_out == '0 && token_err == '0);
    mismatch_percent = 0;
    step(2000);

    $display("departed tokens through the wrap");
    single_port = 1'b1;
    arrive_percent = 0;
    depart_percent = 100;
    step(4200);
    check("departed token wrapped", wraps_seen > 0);

    $display("arrival and departure of one pair in one cycle %0d times, %0d token wraps, %0d token errors",
             both_seen, wraps_seen, token_errors_seen);
    check("arrival and departure of one pair in one cycle", both_seen > 0);
    if (failed != 0) begin
      $error("scoreboard bench failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #100000;
    $error("watchdog expired");
    $finish;
  end

endmodule
