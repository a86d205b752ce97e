rtl/ord_pkg.sv
rtl/ord_skid.sv
rtl/ord_rr_arbiter.sv
rtl/ord_xbar.sv
tb/unit/ord_xbar_tb.sv
