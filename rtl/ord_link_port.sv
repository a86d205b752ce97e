// Link port registers and readies

module ord_link_port
  import ord_pkg::*;
#(
  parameter int SHARE = 8,
  localparam int CountWidth = $clog2(SHARE + 1)
) (
  input  logic                  clk,
  input  logic                  closed,

  input  logic                  link_valid,
  input  logic [DescWidth-1:0]  link_data,
  output logic                  link_ready,
  output logic                  link_np_ready,
  output logic                  link_cpl_ready,

  output logic                  take_np,
  output logic                  take_cpl,
  output logic                  write_valid,
  output logic [DescWidth-1:0]  write_data,

  input  logic [4:0]            fifo_used,
  input  logic [CountWidth-1:0] np_outstanding,
  input  logic [CountWidth-1:0] cpl_outstanding
);

  localparam int Rows = 12;

  logic       take_posted;
  logic       take;
  logic [4:0] rows_held;

  // take the descriptor when its class is ready
  assign take_posted = link_valid && link_ready && desc_is_posted(link_data);
  assign take_np = link_valid && link_ready && link_np_ready && desc_is_nonposted(link_data);
  assign take_cpl = link_valid && link_ready && link_cpl_ready && desc_is_completion(link_data);
  assign take = take_posted || take_np || take_cpl;

  always_ff @(posedge clk) begin
    write_valid <= take;
    write_data <= link_data;
  end

  // The descriptor in the port register has no row yet, but it already
  // counts against the room.
  assign rows_held = fifo_used + 5'(write_valid);

  // Count the descriptor taken in this cycle, so that the readies stay
  // high at full rate while there is room.
  always_ff @(posedge clk) begin
    if (closed) begin
      link_ready <= 1'b0;
      link_np_ready <= 1'b0;
      link_cpl_ready <= 1'b0;
    end else begin
      link_ready <= take ? rows_held < 5'(Rows - 1) : rows_held < 5'(Rows);
      link_np_ready <= take_np ? np_outstanding < CountWidth'(SHARE - 1) : np_outstanding < CountWidth'(SHARE);
      link_cpl_ready <= take_cpl ? cpl_outstanding < CountWidth'(SHARE - 1) : cpl_outstanding < CountWidth'(SHARE);
    end
  end

endmodule
