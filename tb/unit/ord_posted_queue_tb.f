rtl/ord_pkg.sv
rtl/ord_icg.sv
rtl/ord_sram_128x64.sv
rtl/ord_posted_queue.sv
model/fakeregfile_128x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/ord_posted_queue_tb.sv
