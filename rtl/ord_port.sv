// Port partition

module ord_port
  import ord_pkg::*;
#(
  parameter int WAIT_DEPTH = 30
) (
  input  logic                           lclk,
  input  logic                           lrst_n,
  input  logic                           link_valid,
  input  logic [DescWidth-1:0]           link_data,
  output logic                           link_ready,
  output logic                           link_np_ready,
  output logic                           link_cpl_ready,

  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic [1:0]                     port_index,

  output logic                           enq_valid,
  output logic [2:0]                     enq_egress,
  output logic [EnqWidth-1:0]            enq_word,
  input  logic                           enq_ready,

  output logic                           fab_valid,
  output logic [DescWidth-1:0]           fab_data,
  input  logic                           fab_np_ready,
  input  logic                           fab_cpl_ready,

  input  logic [Egresses*TokenWidth-1:0] sb_dep_token,
  input  logic [Egresses-1:0]            sb_dep_valid,

  input  logic                           cfg_valid,
  input  logic [5:0]                     cfg_addr,
  input  logic [31:0]                    cfg_data,

  output logic                           stat_desc,
  output logic                           stat_miss,

  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out
);

  logic                 link_rst_sync_n;
  logic                 core_rst_sync_n;
  logic                 fifo_valid;
  logic [DescWidth-1:0] fifo_data;
  logic                 fifo_pop;
  logic                 free_np;
  logic                 free_cpl;

  // Synchronize both resets. The scan inputs of the synchronizers are tied
  // here and connected when the chains are stitched in layout.
  ord_rst_sync u_link_rst_sync (
    .clk(lclk),
    .rst_in_n(lrst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b1),
    .rst_out_n(link_rst_sync_n)
  );

  ord_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b1),
    .rst_out_n(core_rst_sync_n)
  );

  // link side and crossing
  ord_link #(.WAIT_DEPTH(WAIT_DEPTH)) u_link (
    .lclk(lclk),
    .link_rst_n(link_rst_sync_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .link_np_ready(link_np_ready),
    .link_cpl_ready(link_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .free_np(free_np),
    .free_cpl(free_cpl),
    .test_mode(test_mode)
  );

  // core pipeline
  ord_core_pipe #(.WAIT_DEPTH(WAIT_DEPTH)) u_core_pipe (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .port_index(port_index),
    .enq_valid(enq_valid),
    .enq_egress(enq_egress),
    .enq_word(enq_word),
    .enq_ready(enq_ready),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_np_ready(fab_np_ready),
    .fab_cpl_ready(fab_cpl_ready),
    .sb_dep_token(sb_dep_token),
    .sb_dep_valid(sb_dep_valid),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_desc(stat_desc),
    .stat_miss(stat_miss),
    .free_np(free_np),
    .free_cpl(free_cpl)
  );

  // chains are stitched in layout
  assign scan_out = 4'd0;

endmodule
