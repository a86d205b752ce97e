rtl/ord_pkg.sv
rtl/ord_icg.sv
rtl/ord_window_copy.sv
rtl/ord_decode.sv
rtl/ord_token_tag.sv
rtl/ord_wait_queue.sv
rtl/ord_fabric_out.sv
rtl/ord_core_pipe.sv
tb/unit/ord_core_pipe_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
