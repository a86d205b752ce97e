# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# read the netlist
if {![file exists $netlist]} {
    error "netlist $netlist not found; run synthesis first"
}
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# swap the flops for their scan twins
source $flow_dir/scan_swap.tcl

# give each load of a constant its own tie cell
# One tie cell for a whole level would need a buffer tree behind it.
foreach tie_pin [get_lib_pins -quiet {*/TIEHI*/H */TIELO*/L}] {
    repair_tie_fanout $tie_pin
}

# lay out the die, the macros and the pins
source $flow_dir/$level/floorplan.tcl
read_parasitic_model

# cut the rows around the macros and place the taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# keep the logic out of the south strip until the clock tree stage opens it
# to the link ports' buffers, the link clocks' buffers and the hold buffers
if {[info exists south_strip] && $south_strip > 0} {
    block_strip $south_strip
}

# record the starting utilization
# Logic cells count over the rows above the partitions, which the taps
# have cut around the SRAMs and halos; at the partition that is the whole
# core. Taps and later repairs do not count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floor [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ord_port"} {
        set floor [expr {max($floor, [[$inst getBBox] yMax])}]
    }
}
set region 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $floor} {
        set region [expr {$region + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set starting [expr {100 * $used / $region}]
odb::dbDoubleProperty_create $block starting_utilization $starting
odb::dbDoubleProperty_create $block utilization_region $region
puts [format "floorplan: starting utilization %.1f%% of %.0f um2 of rows" $starting $region]

run_hook floorplan
save_stage floorplan
