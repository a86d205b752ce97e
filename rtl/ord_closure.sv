// Crossing closure

module ord_closure #(
  parameter int HOLD = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  output logic closed,
  output logic clear
);

  localparam int CountWidth = $clog2(HOLD + 1);

  logic                  cause;
  logic [CountWidth-1:0] release_count;
  logic [CountWidth-1:0] closed_count;

  // close on either reset
  assign cause = !rst_n || !other_rst_n;

  // stay closed for HOLD cycles after both resets have gone
  always_ff @(posedge clk) begin
    if (cause) begin
      release_count <= '0;
    end else if (release_count != CountWidth'(HOLD)) begin
      release_count <= release_count + CountWidth'(1);
    end
  end

  assign closed = cause || (release_count != CountWidth'(HOLD));

  // count the cycles spent closed
  always_ff @(posedge clk) begin
    if (!closed) begin
      closed_count <= '0;
    end else if (closed_count < CountWidth'(HOLD)) begin
      closed_count <= closed_count + CountWidth'(1);
    end
  end

  // The toggles are kept for HOLD cycles so that the other side closes before
  // it can see them change. Clearing again after both resets have gone gives
  // known toggles after power-up, when the count itself starts unknown.
  assign clear = closed && (closed_count >= CountWidth'(HOLD) || !cause);

endmodule
