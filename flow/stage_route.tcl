# Routing stage

source [file join [file dirname [info script]] common.tcl]

# read the port budgets against the built tree
set ::clock_tree_built 1
load_stage cts {slow fast}
set_propagated_clock [all_clocks]
source $flow_dir/$level/clock.tcl
set_wire_rc -clock -layer $clock_wire_layer

# route globally and judge the congestion here
# The route is kept even with overflow, so that the congestion report and
# the later checks show where it lies.
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -guide_file $build/route.guide \
    -congestion_report_file $build/reports/route_congestion.rpt \
    -allow_congestion -verbose
estimate_parasitics -global_routing
if {[info exists reread_port_reference] && $reread_port_reference} {
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
tee -file $build/reports/route_global.rpt -quiet {report_design_area}
puts [format "route: global route setup worst slack %.1f ps, hold worst slack %.1f ps" \
    [worst_slack -max] [worst_slack -min]]

# repair slew, capacitance and timing on the global routes
# A level that has its slew repaired with a margin at placement leaves
# repair_design out here: at the top it buffered 17,000 nets that the
# global routes take over the SRAMs and partitions.
global_route -start_incremental
if {![info exists route_repair_design] || $route_repair_design} {
    repair_design
}
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -guide_file $build/route.guide
estimate_parasitics -global_routing
puts [format "route: repaired global route setup worst slack %.1f ps, hold worst slack %.1f ps" \
    [worst_slack -max] [worst_slack -min]]

# ASAP7 has no antenna rules, so the check is kept as a record only.
check_antennas -report_file $build/reports/route_antenna.rpt

# route in detail up to the level's top layer
# The router stops once its count of violations no longer falls. A
# further call goes on from its wires, so up to two more are made while
# violations are left.
proc count_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build/reports/route_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 -verbose 1
    set violations [count_violations $build/reports/route_drc.rpt]
    puts "route: $violations violations after detailed routing call $call"
    if {$violations == 0} break
}

# fill the rows after routing
# Fillers carry only the rails, so they cannot break spacing to the wires
# as decap cells can. Each threshold needs its own, to continue the implant
# of the cells beside it.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build/reports/route_legality.rpt

# save before extraction, which drops the router's patches
run_hook route
save_stage route

# report timing on extracted wires
extract_for_timing $build/route.spef
set stage route
source $flow_dir/report_timing.tcl
