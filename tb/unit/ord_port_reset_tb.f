rtl/ord_pkg.sv
rtl/ord_sync2.sv
rtl/ord_rst_sync.sv
rtl/ord_icg.sv
rtl/ord_closure.sv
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
tb/unit/ord_port_reset_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
