// Station top

module sitar_ord
  import ord_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lclk0,
  input  logic         lrst0_n,
  input  logic         link0_valid,
  input  logic [111:0] link0_data,
  output logic         link0_ready,
  output logic         link0_np_ready,
  output logic         link0_cpl_ready,
  input  logic         lclk1,
  input  logic         lrst1_n,
  input  logic         link1_valid,
  input  logic [111:0] link1_data,
  output logic         link1_ready,
  output logic         link1_np_ready,
  output logic         link1_cpl_ready,
  input  logic         lclk2,
  input  logic         lrst2_n,
  input  logic         link2_valid,
  input  logic [111:0] link2_data,
  output logic         link2_ready,
  output logic         link2_np_ready,
  output logic         link2_cpl_ready,
  input  logic         lclk3,
  input  logic         lrst3_n,
  input  logic         link3_valid,
  input  logic [111:0] link3_data,
  output logic         link3_ready,
  output logic         link3_np_ready,
  output logic         link3_cpl_ready,
  output logic         fab0_valid,
  output logic [111:0] fab0_data,
  input  logic         fab0_np_ready,
  input  logic         fab0_cpl_ready,
  output logic         fab1_valid,
  output logic [111:0] fab1_data,
  input  logic         fab1_np_ready,
  input  logic         fab1_cpl_ready,
  output logic         fab2_valid,
  output logic [111:0] fab2_data,
  input  logic         fab2_np_ready,
  input  logic         fab2_cpl_ready,
  output logic         fab3_valid,
  output logic [111:0] fab3_data,
  input  logic         fab3_np_ready,
  input  logic         fab3_cpl_ready,
  output logic [7:0]   sched_req,
  input  logic [7:0]   sched_gnt,
  output logic [7:0]   sched_valid,
  output logic [895:0] sched_data,
  output logic [23:0]  sched_src,
  output logic [7:0]   sched_perr,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                           core_sync_rst_n;
  logic                           apb_sync_rst_n;
  logic [Ports-1:0]               enq_valid;
  logic [Ports*EgressWidth-1:0]   enq_egress;
  logic [Ports*EnqWidth-1:0]      enq_word;
  logic [Ports-1:0]               enq_ready;
  logic [Ports-1:0]               enq_fire;
  logic [Egresses-1:0]            push_valid;
  logic [Egresses*WordWidth-1:0]  push_word;
  logic [Egresses-1:0]            pop;
  logic [Egresses-1:0]            dep_fire;
  logic [2*Egresses-1:0]          dep_ingress;
  logic [TokenWidth*Egresses-1:0] dep_token;
  logic [Egresses-1:0]            perr_a;
  logic [Egresses-1:0]            perr_b;
  logic [Egresses-1:0]            gnt_err;
  logic [Egresses-1:0]            stopped;
  logic [Egresses-1:0]            token_err;
  logic [383:0]                   dep_token_out;
  logic [31:0]                    dep_valid_out;
  logic [255:0]                   count_out;
  logic                           cfg_valid;
  logic [5:0]                     cfg_addr;
  logic [31:0]                    cfg_data;
  logic [Ports-1:0]               stat_desc;
  logic [Ports-1:0]               stat_miss;
  logic [2:0]                     station;
  logic                           inject_a;
  logic                           inject_b;
  logic [2:0]                     inject_egress;
  logic                           inject_done;
  logic                           access;
  logic                           access_write;
  logic [11:0]                    access_address;
  logic [31:0]                    access_data;
  logic [31:0]                    read_data;
  logic                           read_error;

  // The synchronizers' scan inputs are tied high, so their first flop loads
  // a constant that the chain stitching in layout replaces with the chain.
  ord_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b1),
    .rst_out_n(core_sync_rst_n)
  );

  ord_rst_sync u_apb_rst_sync (
    .clk(pclk),
    .rst_in_n(prst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b1),
    .rst_out_n(apb_sync_rst_n)
  );

  // tie off the top's chains until layout stitches them
  assign scan_out[3:0] = 4'd0;

  // port partitions
  ord_port u_port0 (
    .lclk(lclk0),
    .lrst_n(lrst0_n),
    .link_valid(link0_valid),
    .link_data(link0_data),
    .link_ready(link0_ready),
    .link_np_ready(link0_np_ready),
    .link_cpl_ready(link0_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port_index(2'd0),
    .enq_valid(enq_valid[0]),
    .enq_egress(enq_egress[2:0]),
    .enq_word(enq_word[123:0]),
    .enq_ready(enq_ready[0]),
    .fab_valid(fab0_valid),
    .fab_data(fab0_data),
    .fab_np_ready(fab0_np_ready),
    .fab_cpl_ready(fab0_cpl_ready),
    .sb_dep_token(dep_token_out[95:0]),
    .sb_dep_valid(dep_valid_out[7:0]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_desc(stat_desc[0]),
    .stat_miss(stat_miss[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ord_port u_port1 (
    .lclk(lclk1),
    .lrst_n(lrst1_n),
    .link_valid(link1_valid),
    .link_data(link1_data),
    .link_ready(link1_ready),
    .link_np_ready(link1_np_ready),
    .link_cpl_ready(link1_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port_index(2'd1),
    .enq_valid(enq_valid[1]),
    .enq_egress(enq_egress[5:3]),
    .enq_word(enq_word[247:124]),
    .enq_ready(enq_ready[1]),
    .fab_valid(fab1_valid),
    .fab_data(fab1_data),
    .fab_np_ready(fab1_np_ready),
    .fab_cpl_ready(fab1_cpl_ready),
    .sb_dep_token(dep_token_out[191:96]),
    .sb_dep_valid(dep_valid_out[15:8]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_desc(stat_desc[1]),
    .stat_miss(stat_miss[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ord_port u_port2 (
    .lclk(lclk2),
    .lrst_n(lrst2_n),
    .link_valid(link2_valid),
    .link_data(link2_data),
    .link_ready(link2_ready),
    .link_np_ready(link2_np_ready),
    .link_cpl_ready(link2_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port_index(2'd2),
    .enq_valid(enq_valid[2]),
    .enq_egress(enq_egress[8:6]),
    .enq_word(enq_word[371:248]),
    .enq_ready(enq_ready[2]),
    .fab_valid(fab2_valid),
    .fab_data(fab2_data),
    .fab_np_ready(fab2_np_ready),
    .fab_cpl_ready(fab2_cpl_ready),
    .sb_dep_token(dep_token_out[287:192]),
    .sb_dep_valid(dep_valid_out[23:16]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_desc(stat_desc[2]),
    .stat_miss(stat_miss[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  ord_port u_port3 (
    .lclk(lclk3),
    .lrst_n(lrst3_n),
    .link_valid(link3_valid),
    .link_data(link3_data),
    .link_ready(link3_ready),
    .link_np_ready(link3_np_ready),
    .link_cpl_ready(link3_cpl_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port_index(2'd3),
    .enq_valid(enq_valid[3]),
    .enq_egress(enq_egress[11:9]),
    .enq_word(enq_word[495:372]),
    .enq_ready(enq_ready[3]),
    .fab_valid(fab3_valid),
    .fab_data(fab3_data),
    .fab_np_ready(fab3_np_ready),
    .fab_cpl_ready(fab3_cpl_ready),
    .sb_dep_token(dep_token_out[383:288]),
    .sb_dep_valid(dep_valid_out[31:24]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_desc(stat_desc[3]),
    .stat_miss(stat_miss[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // crossbar
  ord_xbar u_xbar (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .enq_valid(enq_valid),
    .enq_egress(enq_egress),
    .enq_word(enq_word),
    .enq_ready(enq_ready),
    .inject_a(inject_a),
    .inject_b(inject_b),
    .inject_egress(inject_egress),
    .inject_done(inject_done),
    .push_valid(push_valid),
    .push_word(push_word),
    .pop(pop)
  );

  // posted queues and scheduler lanes
  ord_posted_queue u_queue0 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[0]),
    .push_word(push_word[127:0]),
    .pop(pop[0]),
    .sched_req(sched_req[0]),
    .sched_gnt(sched_gnt[0]),
    .sched_valid(sched_valid[0]),
    .sched_data(sched_data[111:0]),
    .sched_src(sched_src[2:0]),
    .sched_perr(sched_perr[0]),
    .dep_fire(dep_fire[0]),
    .dep_ingress(dep_ingress[1:0]),
    .dep_token(dep_token[11:0]),
    .perr_a(perr_a[0]),
    .perr_b(perr_b[0]),
    .gnt_err(gnt_err[0]),
    .stopped(stopped[0])
  );

  ord_posted_queue u_queue1 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[1]),
    .push_word(push_word[255:128]),
    .pop(pop[1]),
    .sched_req(sched_req[1]),
    .sched_gnt(sched_gnt[1]),
    .sched_valid(sched_valid[1]),
    .sched_data(sched_data[223:112]),
    .sched_src(sched_src[5:3]),
    .sched_perr(sched_perr[1]),
    .dep_fire(dep_fire[1]),
    .dep_ingress(dep_ingress[3:2]),
    .dep_token(dep_token[23:12]),
    .perr_a(perr_a[1]),
    .perr_b(perr_b[1]),
    .gnt_err(gnt_err[1]),
    .stopped(stopped[1])
  );

  ord_posted_queue u_queue2 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[2]),
    .push_word(push_word[383:256]),
    .pop(pop[2]),
    .sched_req(sched_req[2]),
    .sched_gnt(sched_gnt[2]),
    .sched_valid(sched_valid[2]),
    .sched_data(sched_data[335:224]),
    .sched_src(sched_src[8:6]),
    .sched_perr(sched_perr[2]),
    .dep_fire(dep_fire[2]),
    .dep_ingress(dep_ingress[5:4]),
    .dep_token(dep_token[35:24]),
    .perr_a(perr_a[2]),
    .perr_b(perr_b[2]),
    .gnt_err(gnt_err[2]),
    .stopped(stopped[2])
  );

  ord_posted_queue u_queue3 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[3]),
    .push_word(push_word[511:384]),
    .pop(pop[3]),
    .sched_req(sched_req[3]),
    .sched_gnt(sched_gnt[3]),
    .sched_valid(sched_valid[3]),
    .sched_data(sched_data[447:336]),
    .sched_src(sched_src[11:9]),
    .sched_perr(sched_perr[3]),
    .dep_fire(dep_fire[3]),
    .dep_ingress(dep_ingress[7:6]),
    .dep_token(dep_token[47:36]),
    .perr_a(perr_a[3]),
    .perr_b(perr_b[3]),
    .gnt_err(gnt_err[3]),
    .stopped(stopped[3])
  );

  ord_posted_queue u_queue4 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[4]),
    .push_word(push_word[639:512]),
    .pop(pop[4]),
    .sched_req(sched_req[4]),
    .sched_gnt(sched_gnt[4]),
    .sched_valid(sched_valid[4]),
    .sched_data(sched_data[559:448]),
    .sched_src(sched_src[14:12]),
    .sched_perr(sched_perr[4]),
    .dep_fire(dep_fire[4]),
    .dep_ingress(dep_ingress[9:8]),
    .dep_token(dep_token[59:48]),
    .perr_a(perr_a[4]),
    .perr_b(perr_b[4]),
    .gnt_err(gnt_err[4]),
    .stopped(stopped[4])
  );

  ord_posted_queue u_queue5 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[5]),
    .push_word(push_word[767:640]),
    .pop(pop[5]),
    .sched_req(sched_req[5]),
    .sched_gnt(sched_gnt[5]),
    .sched_valid(sched_valid[5]),
    .sched_data(sched_data[671:560]),
    .sched_src(sched_src[17:15]),
    .sched_perr(sched_perr[5]),
    .dep_fire(dep_fire[5]),
    .dep_ingress(dep_ingress[11:10]),
    .dep_token(dep_token[71:60]),
    .perr_a(perr_a[5]),
    .perr_b(perr_b[5]),
    .gnt_err(gnt_err[5]),
    .stopped(stopped[5])
  );

  ord_posted_queue u_queue6 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[6]),
    .push_word(push_word[895:768]),
    .pop(pop[6]),
    .sched_req(sched_req[6]),
    .sched_gnt(sched_gnt[6]),
    .sched_valid(sched_valid[6]),
    .sched_data(sched_data[783:672]),
    .sched_src(sched_src[20:18]),
    .sched_perr(sched_perr[6]),
    .dep_fire(dep_fire[6]),
    .dep_ingress(dep_ingress[13:12]),
    .dep_token(dep_token[83:72]),
    .perr_a(perr_a[6]),
    .perr_b(perr_b[6]),
    .gnt_err(gnt_err[6]),
    .stopped(stopped[6])
  );

  ord_posted_queue u_queue7 (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .station(station),
    .push_valid(push_valid[7]),
    .push_word(push_word[1023:896]),
    .pop(pop[7]),
    .sched_req(sched_req[7]),
    .sched_gnt(sched_gnt[7]),
    .sched_valid(sched_valid[7]),
    .sched_data(sched_data[895:784]),
    .sched_src(sched_src[23:21]),
    .sched_perr(sched_perr[7]),
    .dep_fire(dep_fire[7]),
    .dep_ingress(dep_ingress[15:14]),
    .dep_token(dep_token[95:84]),
    .perr_a(perr_a[7]),
    .perr_b(perr_b[7]),
    .gnt_err(gnt_err[7]),
    .stopped(stopped[7])
  );

  // scoreboard
  assign enq_fire = enq_valid & enq_ready;

  ord_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .enq_fire(enq_fire),
    .enq_egress(enq_egress),
    .dep_fire(dep_fire),
    .dep_ingress(dep_ingress),
    .dep_token(dep_token),
    .dep_token_out(dep_token_out),
    .dep_valid_out(dep_valid_out),
    .count_out(count_out),
    .token_err(token_err)
  );

  // APB bridge and registers
  ord_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_rst_n(apb_sync_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_rst_n(core_sync_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data),
    .read_error(read_error)
  );

  ord_regs u_regs (
    .core_clk(core_clk),
    .rst_n(core_sync_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data),
    .read_error(read_error),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .station(station),
    .inject_a(inject_a),
    .inject_b(inject_b),
    .inject_egress(inject_egress),
    .inject_done(inject_done),
    .stat_desc(stat_desc),
    .stat_miss(stat_miss),
    .perr_a(perr_a),
    .perr_b(perr_b),
    .gnt_err(gnt_err),
    .stopped(stopped),
    .token_err(token_err),
    .count_out(count_out),
    .dep_token_out(dep_token_out),
    .dep_valid_out(dep_valid_out)
  );

endmodule
