// Reset synchronizer

module ord_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic rst_out_n
);

  logic first;
  logic second;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= scan_en ? scan_in : 1'b1;
      second <= first;
    end
  end

  // hold the reset off during test so that scan controls every flop
  assign rst_out_n = second | test_mode;

endmodule
