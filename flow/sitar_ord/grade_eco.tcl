# Top ECO of the grade on the routed database

# swap thresholds on the paths within the margin
source $flow_dir/eco/threshold_swap.tcl

# swap the cells of the scheduler grant inputs to SLVT
# Hold repair on the estimated wires left these inputs 18 to 32 ps of hold
# in hand at FF, in chains of hold buffers whose delay grows three times
# at SS, and the threshold swaps above leave them alone. SLVT cells keep
# the outline and the routing, and give about 8 ps of setup at SS for
# 15 ps of that hold.
set grant_cells {}
foreach pin [get_fanout -from [get_ports sched_gnt*] -flat -pin_levels 8] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne {} && [string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
        lappend grant_cells [get_full_name $cell]
    }
}
foreach name [lsort -unique $grant_cells] {
    set faster [string map {_75t_R _75t_SL} [get_property [get_cells $name] ref_name]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
}
puts [format "eco: %d cells of the scheduler grant inputs in SLVT, setup worst slack %.1f ps" \
    [llength [lsort -unique $grant_cells]] [worst_slack -max]]
