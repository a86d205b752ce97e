# Top settings

set design sitar_ord
set netlist $build/../synth/synth.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set sdc_file $root/constraints/sitar_ord_func.sdc
set vt_tags {R L SL}

# read the partition's views from its own build, unless others are named
set partition_views $build/../../ord_port/layout/abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
set block_lefs [list $platform/lef/fakeregfile_128x64.lef $partition_views/ord_port.lef]
set block_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition_views/ord_port_CORNER.lib]
set block_gds [list [file normalize $partition_views/../finish.gds]]

# floorplan
# The die is twice as wide as it is tall. Its size follows from the
# partitions and from the utilization of the band above them: the top's
# cells over the rows that the SRAMs and their halos leave.
set core_utilization 0.52
set core_margin 2.16
# A strip of rows runs between the south edge and the partitions. It holds
# the link ports' buffers and the link clocks' buffers, next to the link
# pins. Three times the margin keeps the partitions on the site grid and
# the M4 and M6 tracks.
set south_strip 6.48
set channel_width 4.0
set macro_halo 2.0
set sram_back_gap 6.0
set pin_layers {{M4 M6} {M5 M7}}

# Link, fabric, partition scan and scheduler pins are spread further by
# partition and by lane in the floorplan script.
set pin_plan {
    link           bottom 0.00 1.00 {lclk* lrst*_n link*}
    fabric         top    0.00 1.00 {fab*}
    scheduler      top    0.00 1.00 {sched_*}
    clock          top    0.47 0.53 {core_clk core_rst_n}
    apb            left   0.10 0.90 {pclk prst_n apb_*}
    test           right  0.10 0.90 {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                     scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    partition_scan top    0.00 1.00 {scan_in* scan_out*}
}

# The queue number and the SRAM's half of the word are read from its name.
set sram_queue_pattern {queue_?\[?([0-7])}
set sram_half_pattern {sram_?([ab])}

# ports
# Every input and output gets a buffer of its own at its pin, because
# sign-off asks for one where a port meets logic or a partition pin. The
# link ports' buffers stand in the south strip.
set buffer_inputs 1
set buffer_outputs 1
set port_buffer BUFx2_ASAP7_75t_R

# Hold repair may use the kit's delay cells, which the platform keeps from
# other repairs, for the misses that a few buffers can't mend.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# Global routing keeps a tenth of each layer free for the detailed router.
# With a quarter, as in the partition, the rows over and between the SRAMs
# overflowed by 17,000 tracks; with a tenth by 7.
set routing_adjustment 0.10
set max_routing_layer M7

# placement
set place_density 0.62

# Slew and capacitance are repaired at placement with a fifth of each limit
# in hand for the routes to come, and not again on the global routes.
set slew_margin 20
set route_repair_design 0

# picture width in pixels
set picture_pixels 1100

# scan chains in order, each named by the clock port of its domain
set scan_chains {pclk core_clk core_clk core_clk}
