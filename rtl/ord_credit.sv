// Wait-queue credits for two classes

module ord_credit #(
  parameter int SHARE = 8,
  localparam int CountWidth = $clog2(SHARE + 1)
) (
  input  logic                  link_clk,
  input  logic                  link_clear,
  input  logic                  take_np,
  input  logic                  take_cpl,
  output logic [CountWidth-1:0] np_outstanding,
  output logic [CountWidth-1:0] cpl_outstanding,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_clear,
  input  logic                  pop_np,
  input  logic                  pop_cpl,
  input  logic                  free_np,
  input  logic                  free_cpl
);

  function automatic logic [CountWidth-1:0] to_gray(input logic [CountWidth-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [CountWidth-1:0] from_gray(input logic [CountWidth-1:0] gray);
    logic [CountWidth-1:0] count;
    count[CountWidth-1] = gray[CountWidth-1];
    for (int i = CountWidth - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  logic [CountWidth-1:0] np_taken;
  logic [CountWidth-1:0] cpl_taken;
  logic [CountWidth-1:0] np_freed_gray_sync;
  logic [CountWidth-1:0] cpl_freed_gray_sync;
  logic [CountWidth-1:0] np_held;
  logic [CountWidth-1:0] cpl_held;
  logic [CountWidth-1:0] np_held_next;
  logic [CountWidth-1:0] cpl_held_next;
  logic [CountWidth-1:0] np_freed;
  logic [CountWidth-1:0] cpl_freed;
  logic [CountWidth-1:0] np_freed_next;
  logic [CountWidth-1:0] cpl_freed_next;
  logic [CountWidth-1:0] np_freed_gray;
  logic [CountWidth-1:0] cpl_freed_gray;

  // count descriptors taken on the link
  always_ff @(posedge link_clk) begin
    if (link_clear) begin
      np_taken <= '0;
      cpl_taken <= '0;
    end else begin
      np_taken <= np_taken + CountWidth'(take_np);
      cpl_taken <= cpl_taken + CountWidth'(take_cpl);
    end
  end

  // compare with the freed counts from the core
  ord_sync2 #(.WIDTH(2 * CountWidth)) u_freed_gray_sync (
    .clk(link_clk),
    .d({np_freed_gray, cpl_freed_gray}),
    .q({np_freed_gray_sync, cpl_freed_gray_sync})
  );

  assign np_outstanding = np_taken - from_gray(np_freed_gray_sync);
  assign cpl_outstanding = cpl_taken - from_gray(cpl_freed_gray_sync);

  // count entries held in the core pipeline
  assign np_held_next = np_held + CountWidth'(pop_np) - CountWidth'(free_np);
  assign cpl_held_next = cpl_held + CountWidth'(pop_cpl) - CountWidth'(free_cpl);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      np_held <= '0;
      cpl_held <= '0;
    end else begin
      np_held <= np_held_next;
      cpl_held <= cpl_held_next;
    end
  end

  // Start the freed count at minus the entries still held, so that after a
  // link reset alone those entries keep their credit until they are freed.
  // Nothing is popped while the core side is closed, so only this cycle's
  // free changes the count held.
  assign np_freed_next = core_clear ? CountWidth'(free_np) - np_held : np_freed + CountWidth'(free_np);
  assign cpl_freed_next = core_clear ? CountWidth'(free_cpl) - cpl_held : cpl_freed + CountWidth'(free_cpl);

  always_ff @(posedge core_clk) begin
    np_freed <= np_freed_next;
    cpl_freed <= cpl_freed_next;
    np_freed_gray <= to_gray(np_freed_next);
    cpl_freed_gray <= to_gray(cpl_freed_next);
  end

endmodule
