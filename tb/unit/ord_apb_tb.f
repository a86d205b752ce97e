rtl/ord_pkg.sv
rtl/ord_sync2.sv
rtl/ord_rst_sync.sv
rtl/ord_closure.sv
rtl/ord_apb_bridge.sv
rtl/ord_regs.sv
tb/unit/ord_apb_tb.sv
