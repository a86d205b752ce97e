// Token tagging and enqueue, stage C4

module ord_token_tag
  import ord_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  c3_valid,
  input  logic [DescWidth-1:0]  c3_desc,
  input  logic [2:0]            c3_egress,
  input  logic [Egresses-1:0]   c3_select,
  output logic                  advance,

  output logic                  enq_valid,
  output logic [2:0]            enq_egress,
  output logic [EnqWidth-1:0]   enq_word,
  input  logic                  enq_ready,

  output logic                  wait_write,
  output logic [TokenWidth-1:0] wait_barrier,
  output logic                  wait_barrier_valid
);

  logic [Egresses-1:0][TokenWidth-1:0] last_token;
  logic [Egresses-1:0]                 last_valid;
  logic [TokenWidth-1:0]               selected_token;
  logic                                selected_valid;
  logic [TokenWidth-1:0]               next_token;
  logic                                posted;

  // Hold C1 to C4 while the crossbar refuses a posted word
  assign advance = !(enq_valid && !enq_ready);

  assign posted = desc_is_posted(c3_desc);

  // Look up the egress counter by the one-hot egress, which keeps the select short
  always_comb begin
    selected_token = '0;
    for (int e = 0; e < Egresses; e++) begin
      selected_token = selected_token | ({TokenWidth{c3_select[e]}} & last_token[e]);
    end
  end

  assign selected_valid = |(c3_select & last_valid);
  assign next_token = selected_valid ? selected_token + 1'b1 : '0;

  // Step the counter on each posted write leaving C3
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else if (advance && c3_valid && posted) begin
      last_valid <= last_valid | c3_select;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < Egresses; e++) begin
      if (advance && c3_valid && posted && c3_select[e]) begin
        last_token[e] <= next_token;
      end
    end
  end

  // Offer posted words to the crossbar
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
    end else if (advance) begin
      enq_valid <= c3_valid && posted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && c3_valid && posted) begin
      enq_egress <= c3_egress;
      enq_word <= {next_token, c3_desc};
    end
  end

  // Send requests and completions to the wait queue with their barrier
  assign wait_write = advance && c3_valid && !posted;
  assign wait_barrier = selected_token;
  assign wait_barrier_valid = selected_valid;

endmodule
