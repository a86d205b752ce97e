rtl/ord_pkg.sv
rtl/ord_sync2.sv
rtl/ord_rst_sync.sv
rtl/ord_icg.sv
rtl/ord_closure.sv
rtl/ord_xfifo.sv
rtl/ord_credit.sv
rtl/ord_link_port.sv
rtl/ord_link.sv
tb/unit/ord_link_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
