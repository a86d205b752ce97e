# ord_port functional mode, 1.05 GHz grade

source /opt/signoff/sdc.tcl

# define the core clock
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Time the link clock at +300 ppm, the fastest that the PHY may deliver.
create_clock -name lclk -period 999.7 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# Hold scan off, so that scan muxes, reset bypasses and clock gate test pins stay out of functional timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Budgets in ps from the mean clock arrival at the port registers. Each is
# the station's budget at the die pin, or the top's share of a path that ends
# inside the top band, plus the top's wire and buffers to the partition pin,
# taken as 1 ps per um of repeated wire at the slow corner. The 48 ps that
# the grade takes from the period are shared between the levels.
#   link       400 + 30 for the port buffer and the few um to the south edge
#   fabric     500 + 80 for about 55 um up to the north pins + 20 of skew between levels
#   enq, stat  the top keeps 776 for up to 150 um to the crossbar and counters,
#              which leaves 146 for clock-to-output and the pin buffer
#   enq_ready  70 clock-to-output of the skid register + 150 um + 56 margin
#   sb_dep     40 scoreboard offset + 70 clock-to-output + 150 um + 50 margin
#   cfg        70 clock-to-output + 290 um from the west end of the band + 116 margin
set link_budget 430
set fabric_budget 600
set enqueue_budget 776
set enqueue_ready_budget 276
set departure_budget 310
set config_budget 476
set idle_scan_budget 476

set link_clock [at_mean_arrival lclk]
set core_clock [at_mean_arrival core_clk]

# constrain the link bus
set link_in [get_ports {link_valid link_data[*]}]
set link_out [get_ports {link_ready link_np_ready link_cpl_ready}]
set_input_delay {*}$link_clock -max $link_budget $link_in
set_input_delay {*}$link_clock -min 0 $link_in
set_output_delay {*}$link_clock -max $link_budget $link_out
set_output_delay {*}$link_clock -min 0 $link_out

# constrain the fabric bus
set fabric_in [get_ports {fab_np_ready fab_cpl_ready}]
set fabric_out [get_ports {fab_valid fab_data[*]}]
set_input_delay {*}$core_clock -max $fabric_budget $fabric_in
set_input_delay {*}$core_clock -min 0 $fabric_in
set_output_delay {*}$core_clock -max $fabric_budget $fabric_out
set_output_delay {*}$core_clock -min 0 $fabric_out

# constrain the crossbar and status outputs
set enqueue_out [get_ports {enq_valid enq_egress[*] enq_word[*] stat_desc stat_miss}]
set_output_delay {*}$core_clock -max $enqueue_budget $enqueue_out
set_output_delay {*}$core_clock -min 0 $enqueue_out
set_input_delay {*}$core_clock -max $enqueue_ready_budget [get_ports enq_ready]
set_input_delay {*}$core_clock -min 0 [get_ports enq_ready]

# constrain the scoreboard departures
set departure_in [get_ports {sb_dep_token[*] sb_dep_valid[*]}]
set_input_delay {*}$core_clock -max $departure_budget $departure_in
set_input_delay {*}$core_clock -min 0 $departure_in

# constrain the configuration bus
set config_in [get_ports {cfg_valid cfg_addr[*] cfg_data[*] port_index[*]}]
set_input_delay {*}$core_clock -max $config_budget $config_in
set_input_delay {*}$core_clock -min 0 $config_in

# Scan ports carry nothing in this mode. A nominal half-period budget keeps their paths constrained.
set link_scan [get_ports {scan_in[0]}]
set core_scan [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$link_clock -max $idle_scan_budget $link_scan
set_input_delay {*}$link_clock -min 0 $link_scan
set_input_delay {*}$core_clock -max $idle_scan_budget $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set link_scan [get_ports {scan_out[0]}]
set core_scan [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$link_clock -max $idle_scan_budget $link_scan
set_output_delay {*}$link_clock -min 0 $link_scan
set_output_delay {*}$core_clock -max $idle_scan_budget $core_scan
set_output_delay {*}$core_clock -min 0 $core_scan

# Bound the raw resets to the synchronizers' asynchronous pins. Release is resynchronized there, so they need no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n lrst_n}]
set_false_path -hold -from [get_ports {core_rst_n lrst_n}]

# Time through the asynchronous clears, so that the readies' fall on a reset is a timed path.
set ::sta_preset_clear_arcs_enabled 1

# Bound the fall of the link readies after either reset to 350 ps, so that a
# reset that falls at least that long plus the link budget before an lclk
# edge has them low at the edge. The timer takes the output budget from
# this bound, so it is added to it.
set reset_to_ready 350
set_max_delay [expr {$reset_to_ready + $link_budget}] -ignore_clock_latency -from [get_ports {core_rst_n lrst_n}] -to $link_out

# Bound the link-to-core crossing (FIFO rows, Gray write pointer, taken counts, reset) below one period, so that Gray bits land within one sampling edge of each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks core_clk]
# The two-flop synchronizers take no hold check from the link side.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks core_clk]
# Bound the core-to-link crossing (Gray read pointer, freed counts, reset) as above.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lclk]
# The two-flop synchronizers take no hold check from the core side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lclk]
