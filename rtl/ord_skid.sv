// Crossbar skid buffer

module ord_skid
  import ord_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    enq_valid,
  input  logic [EgressWidth-1:0]  enq_egress,
  input  logic [EnqWidth-1:0]     enq_word,
  output logic                    enq_ready,
  output logic                    head_valid,
  output logic [Egresses-1:0]     head_target,
  input  logic                    pop,
  output logic [EnqWidth-1:0]     popped_word
);

  logic [EnqWidth-1:0]  slot_word [2];
  logic [Egresses-1:0]  slot_target [2];
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 popped_pointer;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 push;
  logic [Egresses-1:0]  enq_target;
  logic                 next_head;

  // take a word only while the registered ready is high
  assign push = enq_valid && enq_ready;

  // decode the egress once on entry
  always_comb begin
    enq_target = '0;
    enq_target[enq_egress] = 1'b1;
  end

  // Words stay in their slot until overwritten, and a popped slot is never
  // written on the next edge, so the pop reaches only a few flops and the
  // word can be read one cycle after its grant. The free slot is loaded on
  // every ready cycle, so the late enq_valid steers only the pointers.
  always_ff @(posedge core_clk) begin
    if (enq_ready) begin
      slot_word[write_pointer] <= enq_word;
      slot_target[write_pointer] <= enq_target;
    end
  end

  // move the pointers and the count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  assign next_head = read_pointer ^ pop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      enq_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= next_head;
      count <= count_next;
      enq_ready <= count_next != 2'd2;
      head_valid <= count_next != 2'd0;
    end
  end

  // keep the head's target in flops for the arbiters
  always_ff @(posedge core_clk) begin
    if (enq_ready && write_pointer == next_head) begin
      head_target <= enq_target;
    end else begin
      head_target <= slot_target[next_head];
    end
  end

  // show the word popped in the cycle before
  always_ff @(posedge core_clk) begin
    if (pop) begin
      popped_pointer <= read_pointer;
    end
  end

  assign popped_word = slot_word[popped_pointer];

endmodule
