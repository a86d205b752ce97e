// Fabric output register, stage F

module ord_fabric_out
  import ord_pkg::*;
#(
  parameter int WAIT_DEPTH = 16
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  np_valid,
  input  logic [WAIT_DEPTH-1:0] np_select,
  input  logic [DescWidth-1:0]  np_desc,
  input  logic                  cpl_valid,
  input  logic [WAIT_DEPTH-1:0] cpl_select,
  input  logic [DescWidth-1:0]  cpl_desc,
  input  logic                  np_first,

  output logic                  fab_valid,
  output logic [DescWidth-1:0]  fab_data,
  input  logic                  fab_np_ready,
  input  logic                  fab_cpl_ready,

  output logic [WAIT_DEPTH-1:0] offered,
  output logic                  take,
  output logic                  free_np,
  output logic                  free_cpl
);

  logic offered_np;
  logic choose_np;
  logic choose_cpl;

  // Detect a transfer of the offered entry
  assign take = fab_valid && (offered_np ? fab_np_ready : fab_cpl_ready);

  // Choose the older candidate among the ready classes
  assign choose_np = fab_np_ready && np_valid && (!fab_cpl_ready || !cpl_valid || np_first);
  assign choose_cpl = fab_cpl_ready && cpl_valid && !choose_np;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
      offered <= '0;
      offered_np <= 1'b0;
    end else begin
      fab_valid <= choose_np || choose_cpl;
      offered <= ({WAIT_DEPTH{choose_np}} & np_select) | ({WAIT_DEPTH{choose_cpl}} & cpl_select);
      offered_np <= choose_np;
    end
  end

  // Load the data without an enable, because fab_valid qualifies it
  always_ff @(posedge core_clk) begin
    fab_data <= choose_np ? np_desc : cpl_desc;
  end

  // Return one credit per entry taken
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_np <= 1'b0;
      free_cpl <= 1'b0;
    end else begin
      free_np <= take && offered_np;
      free_cpl <= take && !offered_np;
    end
  end

endmodule
