rtl/ord_pkg.sv
rtl/ord_sync2.sv
rtl/ord_rst_sync.sv
rtl/ord_icg.sv
rtl/ord_credit.sv
rtl/ord_xfifo.sv
rtl/ord_link_port.sv
rtl/ord_link.sv
rtl/ord_window_copy.sv
rtl/ord_decode.sv
rtl/ord_token_tag.sv
rtl/ord_wait_queue.sv
rtl/ord_fabric_out.sv
rtl/ord_core_pipe.sv
rtl/ord_port.sv
rtl/ord_closure.sv
rtl/ord_apb_bridge.sv
rtl/ord_regs.sv
rtl/ord_skid.sv
rtl/ord_rr_arbiter.sv
rtl/ord_xbar.sv
rtl/ord_sram_128x64.sv
rtl/ord_posted_queue.sv
rtl/ord_scoreboard.sv
rtl/sitar_ord.sv
model/fakeregfile_128x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/ord_ref_pkg.sv
tb/ord_tb_pkg.sv
tb/sitar_ord_tb.sv
