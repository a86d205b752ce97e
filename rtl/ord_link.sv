// Link side and crossing

module ord_link
  import ord_pkg::*;
#(
  parameter int WAIT_DEPTH = 16
) (
  input  logic                 lclk,
  input  logic                 link_rst_n,
  input  logic                 link_valid,
  input  logic [DescWidth-1:0] link_data,
  output logic                 link_ready,
  output logic                 link_np_ready,
  output logic                 link_cpl_ready,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 fifo_valid,
  output logic [DescWidth-1:0] fifo_data,
  input  logic                 fifo_pop,
  input  logic                 free_np,
  input  logic                 free_cpl,

  input  logic                 test_mode
);

  localparam int Share = WAIT_DEPTH / 2;
  localparam int CountWidth = $clog2(Share + 1);
  localparam int Hold = 8;

  logic                  core_rst_seen_n;
  logic                  link_rst_seen_n;
  logic                  link_closed;
  logic                  link_clear;
  logic                  core_closed;
  logic                  core_clear;
  logic                  take_np;
  logic                  take_cpl;
  logic                  write_valid;
  logic [DescWidth-1:0]  write_data;
  logic [4:0]            fifo_used;
  logic [CountWidth-1:0] np_outstanding;
  logic [CountWidth-1:0] cpl_outstanding;
  logic                  pop;

  // see the other side's reset
  ord_sync2 #(.WIDTH(1)) u_core_rst_sync (
    .clk(lclk),
    .d(core_rst_n),
    .q(core_rst_seen_n)
  );

  ord_sync2 #(.WIDTH(1)) u_link_rst_sync (
    .clk(core_clk),
    .d(link_rst_n),
    .q(link_rst_seen_n)
  );

  // close both sides on either reset
  ord_closure #(.HOLD(Hold)) u_link_closure (
    .clk(lclk),
    .rst_n(link_rst_n),
    .other_rst_n(core_rst_seen_n),
    .closed(link_closed),
    .clear(link_clear)
  );

  ord_closure #(.HOLD(Hold)) u_core_closure (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .other_rst_n(link_rst_seen_n),
    .closed(core_closed),
    .clear(core_clear)
  );

  // link port
  ord_link_port #(.SHARE(Share)) u_port (
    .clk(lclk),
    .closed(link_closed),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .link_np_ready(link_np_ready),
    .link_cpl_ready(link_cpl_ready),
    .take_np(take_np),
    .take_cpl(take_cpl),
    .write_valid(write_valid),
    .write_data(write_data),
    .fifo_used(fifo_used),
    .np_outstanding(np_outstanding),
    .cpl_outstanding(cpl_outstanding)
  );

  // descriptor crossing
  ord_xfifo u_fifo (
    .write_clk(lclk),
    .write_closed(link_closed),
    .write_clear(link_clear),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_used(fifo_used),
    .read_clk(core_clk),
    .read_closed(core_closed),
    .read_clear(core_clear),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_pop(fifo_pop),
    .test_mode(test_mode)
  );

  // credit crossing
  assign pop = fifo_pop && fifo_valid;

  ord_credit #(.SHARE(Share)) u_credit (
    .link_clk(lclk),
    .link_clear(link_clear),
    .take_np(take_np),
    .take_cpl(take_cpl),
    .np_outstanding(np_outstanding),
    .cpl_outstanding(cpl_outstanding),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_clear(core_clear),
    .pop_np(pop && desc_is_nonposted(fifo_data)),
    .pop_cpl(pop && desc_is_completion(fifo_data)),
    .free_np(free_np),
    .free_cpl(free_cpl)
  );

endmodule
