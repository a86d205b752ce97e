// Core pipeline, C1 to F

module ord_core_pipe
  import ord_pkg::*;
#(
  parameter int WAIT_DEPTH = 16
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  input  logic                           fifo_valid,
  input  logic [DescWidth-1:0]           fifo_data,
  output logic                           fifo_pop,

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
  output logic                           free_np,
  output logic                           free_cpl
);

  logic [8*44-1:0]       window_base;
  logic [8*44-1:0]       window_limit;
  logic [7:0]            window_enable;
  logic [8*8-1:0]        bus_base;
  logic [8*8-1:0]        bus_limit;
  logic [7:0]            bus_enable;
  logic [2:0]            station;
  logic [2:0]            default_egress;

  logic                  advance;
  logic                  c3_valid;
  logic [DescWidth-1:0]  c3_desc;
  logic [2:0]            c3_egress;
  logic [Egresses-1:0]   c3_select;

  logic                  wait_write;
  logic [TokenWidth-1:0] wait_barrier;
  logic                  wait_barrier_valid;

  logic                  np_valid;
  logic [WAIT_DEPTH-1:0] np_select;
  logic [DescWidth-1:0]  np_desc;
  logic                  cpl_valid;
  logic [WAIT_DEPTH-1:0] cpl_select;
  logic [DescWidth-1:0]  cpl_desc;
  logic                  np_first;
  logic [WAIT_DEPTH-1:0] offered;
  logic                  take;

  ord_window_copy u_window (
    .core_clk,
    .rst_n,
    .test_mode,
    .cfg_valid,
    .cfg_addr,
    .cfg_data,
    .window_base,
    .window_limit,
    .window_enable,
    .bus_base,
    .bus_limit,
    .bus_enable,
    .station,
    .default_egress
  );

  ord_decode u_decode (
    .core_clk,
    .rst_n,
    .advance,
    .fifo_valid,
    .fifo_data,
    .fifo_pop,
    .port_index,
    .window_base,
    .window_limit,
    .window_enable,
    .bus_base,
    .bus_limit,
    .bus_enable,
    .station,
    .default_egress,
    .c3_valid,
    .c3_desc,
    .c3_egress,
    .c3_select,
    .stat_desc,
    .stat_miss
  );

  ord_token_tag u_tag (
    .core_clk,
    .rst_n,
    .c3_valid,
    .c3_desc,
    .c3_egress,
    .c3_select,
    .advance,
    .enq_valid,
    .enq_egress,
    .enq_word,
    .enq_ready,
    .wait_write,
    .wait_barrier,
    .wait_barrier_valid
  );

  ord_wait_queue #(
    .WAIT_DEPTH(WAIT_DEPTH)
  ) u_wait (
    .core_clk,
    .rst_n,
    .test_mode,
    .write(wait_write),
    .write_desc(c3_desc),
    .write_egress(c3_egress),
    .write_barrier(wait_barrier),
    .write_barrier_valid(wait_barrier_valid),
    .dep_token(sb_dep_token),
    .dep_valid(sb_dep_valid),
    .offered,
    .take,
    .np_valid,
    .np_select,
    .np_desc,
    .cpl_valid,
    .cpl_select,
    .cpl_desc,
    .np_first
  );

  ord_fabric_out #(
    .WAIT_DEPTH(WAIT_DEPTH)
  ) u_fabric (
    .core_clk,
    .rst_n,
    .np_valid,
    .np_select,
    .np_desc,
    .cpl_valid,
    .cpl_select,
    .cpl_desc,
    .np_first,
    .fab_valid,
    .fab_data,
    .fab_np_ready,
    .fab_cpl_ready,
    .offered,
    .take,
    .free_np,
    .free_cpl
  );

endmodule
