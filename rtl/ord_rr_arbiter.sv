// Round-robin arbiter

module ord_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // mark the requesters after the last winner
  always_comb begin
    above = '0;
    for (int index = 1; index < WIDTH; index++) begin
      above[index] = above[index-1] || last[index-1];
    end
  end

  assign masked = request & above;

  // pick the lowest requester after the last winner, else the lowest
  assign masked_grant = masked & ~(masked - WIDTH'(1));
  assign plain_grant = request & ~(request - WIDTH'(1));
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  // remember the winner
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last <= WIDTH'(1) << (WIDTH - 1);
    end else if (request != '0) begin
      last <= grant;
    end
  end

endmodule
