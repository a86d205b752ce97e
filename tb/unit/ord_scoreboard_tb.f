rtl/ord_pkg.sv
rtl/ord_scoreboard.sv
tb/unit/ord_scoreboard_tb.sv
