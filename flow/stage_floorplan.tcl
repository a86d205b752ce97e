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

# record the starting utilization of the core outside the partitions
# Cells and SRAMs count, taps and later repairs do not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set region [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] getName] eq "ord_port"} {
        set region [expr {$region - $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set starting [expr {100 * $used / $region}]
odb::dbDoubleProperty_create $block starting_utilization $starting
puts [format "floorplan: starting utilization %.1f%% of %.0f um2" $starting [expr {$region / $dbu / $dbu}]]

# cut the rows around the macros and place the taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

run_hook floorplan
save_stage floorplan
