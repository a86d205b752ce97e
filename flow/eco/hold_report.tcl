# Hold at the fast corner of a database, in a session of its own
#
# The finish stage starts this script once for each mode, with HOLD_MODE
# set to func or shift, on the database that its ECO left in
# build/finish_hold.odb. With the fast corner alone loaded, the port
# budgets count from the register nearest the mean arrival at that corner,
# as sign-off reads them. A session with the slow corner loaded too took
# its reference from the slow arrivals and read the scheduler grant inputs
# of the 1.5 top 10 ps worse than a session of the fast corner alone.
#
# Each endpoint under the margin is written to build/finish_hold_MODE.txt
# as its slack in ps, its name and the data cells of its worst path, the
# start and end registers and the partitions' views left out.

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
foreach name {HOLD_MODE HOLD_MARGIN} {
    if {![info exists ::env($name)]} {
        error "hold: the environment variable $name is not set"
    }
}
set mode $::env(HOLD_MODE)
set margin $::env(HOLD_MARGIN)
if {$mode eq "shift"} {
    set sdc_file $root/constraints/${level}_shift.sdc
} elseif {$mode ne "func"} {
    error "hold: unknown mode $mode"
}
set ::clock_tree_built 1
read_libraries fast
read_db $build/finish_hold.odb
read_constraints
read_parasitic_model
set_propagated_clock [all_clocks]
if {![extract_for_timing $build/finish_hold.spef]} {
    error "hold: the routed layout has shorts, so its hold cannot be timed"
}

# read the constraints again on the extracted wires, as sign-off does
read_constraints
set_propagated_clock [all_clocks]

set rows {}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set cells {}
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            continue
        }
        lappend cells [get_full_name $cell]
    }
    lappend rows [format "%.2f %s %s" $slack $endpoint [join $cells " "]]
}
set channel [open $build/finish_hold_$mode.txt w]
puts $channel [join $rows \n]
close $channel
puts [format "hold %s: worst slack %.2f ps at the fast corner, %d endpoints under %.1f ps" \
    $mode [worst_slack -min] [llength $rows] $margin]
