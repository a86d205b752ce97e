// Wait queue

module ord_wait_queue
  import ord_pkg::*;
#(
  parameter int WAIT_DEPTH = 16
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            write,
  input  logic [DescWidth-1:0]            write_desc,
  input  logic [2:0]                      write_egress,
  input  logic [TokenWidth-1:0]           write_barrier,
  input  logic                            write_barrier_valid,

  input  logic [Egresses*TokenWidth-1:0]  dep_token,
  input  logic [Egresses-1:0]             dep_valid,

  input  logic [WAIT_DEPTH-1:0]           offered,
  input  logic                            take,

  output logic                            np_valid,
  output logic [WAIT_DEPTH-1:0]           np_select,
  output logic [DescWidth-1:0]            np_desc,
  output logic                            cpl_valid,
  output logic [WAIT_DEPTH-1:0]           cpl_select,
  output logic [DescWidth-1:0]            cpl_desc,
  output logic                            np_first
);

  logic [WAIT_DEPTH-1:0]                  valid;
  logic [WAIT_DEPTH-1:0]                  released;
  logic [WAIT_DEPTH-1:0]                  passed;
  logic [WAIT_DEPTH-1:0]                  entry_write;
  logic [WAIT_DEPTH-1:0]                  entry_np;
  logic [WAIT_DEPTH-1:0][DescWidth-1:0]   entry_desc;
  logic [WAIT_DEPTH-1:0][WAIT_DEPTH-1:0]  ahead;
  logic [WAIT_DEPTH-1:0]                  eligible;
  logic [WAIT_DEPTH-1:0]                  np_set;
  logic [WAIT_DEPTH-1:0]                  cpl_set;
  logic [WAIT_DEPTH-1:0]                  any_select;

  // Pick the entry with no eligible entry ahead of it
  function automatic logic [WAIT_DEPTH-1:0] pick_oldest(
    input logic [WAIT_DEPTH-1:0]                 set,
    input logic [WAIT_DEPTH-1:0][WAIT_DEPTH-1:0] order
  );
    logic [WAIT_DEPTH-1:0] pick;
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      pick[i] = set[i] && !(|(set & order[i]));
    end
    return pick;
  endfunction

  // Find the lowest free entry
  function automatic logic [WAIT_DEPTH-1:0] lowest_free(input logic [WAIT_DEPTH-1:0] used);
    logic [WAIT_DEPTH-1:0] pick;
    logic                  full_below;
    full_below = 1'b1;
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      pick[i] = full_below && !used[i];
      full_below = full_below && used[i];
    end
    return pick;
  endfunction

  assign entry_write = {WAIT_DEPTH{write}} & lowest_free(valid);

  // Store each entry on its own gated clock
  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [DescWidth-1:0]  desc;
    logic [2:0]            egress;
    logic [TokenWidth-1:0] barrier;
    logic [TokenWidth-1:0] departed;
    logic [TokenWidth-1:0] distance;

    ord_icg u_icg (
      .clk(core_clk),
      .enable(entry_write[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      desc <= write_desc;
      egress <= write_egress;
      barrier <= write_barrier;
    end

    assign entry_desc[i] = desc;
    assign entry_np[i] = desc_is_nonposted(desc);

    // Compare the departed token with the barrier modulo 4096. An entry
    // without a barrier is written released, so only entries with one are
    // still waiting and need the comparison.
    assign departed = dep_token[TokenWidth*egress +: TokenWidth];
    assign distance = departed - barrier;
    assign passed[i] = dep_valid[egress] && !distance[TokenWidth-1];
  end

  // Keep an entry from its write until the fabric takes it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(offered & {WAIT_DEPTH{take}})) | entry_write;
    end
  end

  // Release entries, and keep them released
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      if (entry_write[i]) begin
        released[i] <= !write_barrier_valid;
      end else begin
        released[i] <= released[i] || passed[i];
      end
    end
  end

  // Track arrival order, one bit per pair of entries
  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_age_row
    assign ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < WAIT_DEPTH; j++) begin : g_age_column
      logic first;

      always_ff @(posedge core_clk) begin
        if (entry_write[i]) begin
          first <= 1'b0;
        end else if (entry_write[j]) begin
          first <= 1'b1;
        end
      end

      assign ahead[j][i] = first;
      assign ahead[i][j] = !first;
    end
  end

  // Precompute the oldest candidate of each class
  assign eligible = valid & released & ~offered;
  assign np_set = eligible & entry_np;
  assign cpl_set = eligible & ~entry_np;

  assign np_select = pick_oldest(np_set, ahead);
  assign cpl_select = pick_oldest(cpl_set, ahead);
  assign any_select = pick_oldest(eligible, ahead);

  assign np_valid = |np_set;
  assign cpl_valid = |cpl_set;
  assign np_first = |(any_select & entry_np);

  always_comb begin
    np_desc = '0;
    cpl_desc = '0;
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      np_desc = np_desc | ({DescWidth{np_select[i]}} & entry_desc[i]);
      cpl_desc = cpl_desc | ({DescWidth{cpl_select[i]}} & entry_desc[i]);
    end
  end

endmodule
