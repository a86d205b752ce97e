// Posted write crossbar

module ord_xbar
  import ord_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic [Ports-1:0]               enq_valid,
  input  logic [Ports*EgressWidth-1:0]   enq_egress,
  input  logic [Ports*EnqWidth-1:0]      enq_word,
  output logic [Ports-1:0]               enq_ready,
  input  logic                           inject_a,
  input  logic                           inject_b,
  input  logic [EgressWidth-1:0]         inject_egress,
  output logic                           inject_done,
  output logic [Egresses-1:0]            push_valid,
  output logic [Egresses*WordWidth-1:0]  push_word,
  input  logic [Egresses-1:0]            pop
);

  localparam int Depth = 128;

  logic [Ports-1:0]          head_valid;
  logic [Egresses-1:0]       head_target [Ports];
  logic [EnqWidth-1:0]       popped_word [Ports];
  logic [WordWidth-1:0]      queue_word [Ports];
  logic [Ports-1:0]          head_pop;
  logic [Ports-1:0]          request [Egresses];
  logic [Ports-1:0]          grant [Egresses];
  logic [Ports-1:0]          grant_before [Egresses];
  logic [Egresses-1:0]       granted;
  logic [Egresses-1:0]       granted_before;
  logic [Egresses-1:0]       room;
  logic [Egresses-1:0]       pop_seen;
  logic [7:0]                held [Egresses];
  logic [WordWidth-1:0]      winner_word [Egresses];
  logic [Egresses-1:0]       flip;
  logic [Egresses-1:0]       flip_a;
  logic [Egresses-1:0]       flip_b;
  logic                      flipped;

  // skid buffers
  for (genvar port = 0; port < Ports; port++) begin : g_skid
    ord_skid u_skid (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .enq_valid(enq_valid[port]),
      .enq_egress(enq_egress[EgressWidth*port +: EgressWidth]),
      .enq_word(enq_word[EnqWidth*port +: EnqWidth]),
      .enq_ready(enq_ready[port]),
      .head_valid(head_valid[port]),
      .head_target(head_target[port]),
      .pop(head_pop[port]),
      .popped_word(popped_word[port])
    );

    // build the queue word with ingress and parity
    always_comb begin
      queue_word[port][62:0] = popped_word[port][62:0];
      queue_word[port][63] = ^popped_word[port][62:0];
      queue_word[port][124:64] = popped_word[port][123:63];
      queue_word[port][126:125] = 2'(port);
      queue_word[port][127] = ^queue_word[port][126:64];
    end
  end

  // Take each queue's pop a cycle late, so that the room flags are formed
  // beside the arbiters and not beside the distant queues. A late pop only
  // makes the count too high for a cycle, so no queue can overflow.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pop_seen <= '0;
    end else begin
      pop_seen <= pop;
    end
  end

  // arbitrate each egress among the heads that target it
  for (genvar egress = 0; egress < Egresses; egress++) begin : g_lane
    always_comb begin
      for (int port = 0; port < Ports; port++) begin
        request[egress][port] = head_valid[port] && head_target[port][egress] && room[egress];
      end
    end

    ord_rr_arbiter #(
      .WIDTH(Ports)
    ) u_arbiter (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .request(request[egress]),
      .grant(grant[egress])
    );

    assign granted[egress] = grant[egress] != '0;

    // count the words granted and not yet popped from the queue
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held[egress] <= '0;
      end else if (granted[egress] && !pop_seen[egress]) begin
        held[egress] <= held[egress] + 8'd1;
      end else if (pop_seen[egress] && !granted[egress]) begin
        held[egress] <= held[egress] - 8'd1;
      end
    end

    // Room is registered from terms that the flops already give, so only the
    // grant and the pop reach it late in the cycle.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        room[egress] <= 1'b1;
      end else begin
        room[egress] <= (held[egress] < 8'(Depth - 1)) || pop_seen[egress] || (held[egress] == 8'(Depth - 1) && !granted[egress]);
      end
    end

    // The word is selected one cycle after its grant from the slot that it
    // leaves in, which keeps the wide select out of the arbitration loop.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        grant_before[egress] <= '0;
        granted_before[egress] <= 1'b0;
        flip_a[egress] <= 1'b0;
        flip_b[egress] <= 1'b0;
      end else begin
        grant_before[egress] <= grant[egress];
        granted_before[egress] <= granted[egress];
        flip_a[egress] <= flip[egress] && inject_a;
        flip_b[egress] <= flip[egress] && inject_b;
      end
    end

    // select the winner's word
    always_comb begin
      winner_word[egress] = '0;
      for (int port = 0; port < Ports; port++) begin
        winner_word[egress] = winner_word[egress] | ({WordWidth{grant_before[egress][port]}} & queue_word[port]);
      end
    end

    // load the word register
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        push_valid[egress] <= 1'b0;
      end else begin
        push_valid[egress] <= granted_before[egress];
      end
    end

    always_ff @(posedge core_clk) begin
      if (granted_before[egress]) begin
        push_word[WordWidth*egress +: WordWidth] <= winner_word[egress] ^ {flip_b[egress], 63'd0, flip_a[egress], 63'd0};
      end
    end
  end

  // release the heads that won
  always_comb begin
    for (int port = 0; port < Ports; port++) begin
      head_pop[port] = 1'b0;
      for (int egress = 0; egress < Egresses; egress++) begin
        head_pop[port] = head_pop[port] || grant[egress][port];
      end
    end
  end

  // Flip parity on the next word to the chosen egress. The grant that takes
  // the flip is seen a cycle later from registers, and the request bits are
  // cleared a cycle after inject_done, so both cycles are left out.
  assign flipped = ((flip_a | flip_b) & granted_before) != '0;

  always_comb begin
    flip = '0;
    flip[inject_egress] = (inject_a || inject_b) && !flipped && !inject_done;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= flipped;
    end
  end

endmodule
