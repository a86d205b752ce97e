# Partition settings

set design ord_port
set netlist $build/../synth/synth.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set sdc_file $root/constraints/ord_port_func.sdc
set vt_tags {R L SL}
set block_lefs {}
set block_libs {}
set block_gds {}

# floorplan
# The die width is chosen so that four partitions and three channels fill
# the south edge of the top, whose size follows from both levels' cell
# areas. The height follows from the utilization.
set core_utilization 0.58
set die_width 72.0
set core_margin 1.08
set macro_halo 2.0
set pin_layers {M4 M5}

# Each interface takes a stretch of one edge, given as fractions of the
# edge from its west or south end.
set pin_plan {
    link       bottom 0.05 0.95 {lclk lrst_n link_*}
    fabric     top    0.02 0.30 {fab_*}
    enqueue    top    0.30 0.62 {enq_*}
    scoreboard top    0.62 0.82 {sb_dep_*}
    control    top    0.82 0.98 {core_clk core_rst_n port_index* cfg_* stat_* test_mode scan_*}
}

# ports
# Every input gets a buffer of its own at its pin, because sign-off asks
# for one at each port that switches.
set buffer_inputs 1
set port_buffer BUFx2_ASAP7_75t_R

# routing
# Global routing keeps a quarter of each layer free for the detailed router.
set routing_adjustment 0.25
set max_routing_layer M5

# placement
set place_density 0.66

# picture width in pixels
set picture_pixels 450

# scan chains in order, each named by the clock port of its domain
set scan_chains {lclk core_clk core_clk core_clk}
