# ord_port scan shift mode

source /opt/signoff/sdc.tcl

# run every clock at 100 MHz on its pin
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lclk -period 10000 [get_ports lclk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk lclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lclk}]

# Hold test_mode and scan_en high. test_mode opens every clock gate and holds the synchronized resets inactive, and scan_en selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# set drivers and loads
# Abstract views are written with skip_port_drivers set, because the view writer counts a driver into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port gets the station's 4 ns scan budget plus 500 ps for the top's wire across the die.
set shift_budget 4500

set link_clock [at_mean_arrival lclk]
set core_clock [at_mean_arrival core_clk]

# constrain the link-side ports and chain 0
set link_in [get_ports {link_valid link_data[*] scan_in[0]}]
set link_out [get_ports {link_ready link_np_ready link_cpl_ready scan_out[0]}]
set_input_delay {*}$link_clock -max $shift_budget $link_in
set_input_delay {*}$link_clock -min 0 $link_in
set_output_delay {*}$link_clock -max $shift_budget $link_out
set_output_delay {*}$link_clock -min 0 $link_out

# constrain the core-side ports and chains 1 to 3
set core_in [get_ports {fab_np_ready fab_cpl_ready enq_ready sb_dep_token[*] sb_dep_valid[*]
    cfg_valid cfg_addr[*] cfg_data[*] port_index[*] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {fab_valid fab_data[*] enq_valid enq_egress[*] enq_word[*]
    stat_desc stat_miss scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $shift_budget $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max $shift_budget $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Bound the raw resets to the synchronizers' asynchronous pins. Release is resynchronized there, so they need no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n lrst_n}]
set_false_path -hold -from [get_ports {core_rst_n lrst_n}]

# Bound the link-to-core crossing as in functional mode, so that shift does not relax the Gray pointers' skew.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks core_clk]
# The two-flop synchronizers take no hold check from the link side.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks core_clk]
# Bound the core-to-link crossing as above.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lclk]
# The two-flop synchronizers take no hold check from the core side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lclk]
