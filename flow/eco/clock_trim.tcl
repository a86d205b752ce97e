# Clock trims on the routed database

# late clock arrival at a pin in ps, as the target report reads it
proc trim_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# mean late arrival of the level's own core_clk registers outside the groups
proc trim_reference {skip} {
    set skipped [dict create]
    foreach name $skip {
        dict set skipped $name 1
    }
    set times {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [dict exists $skipped [get_full_name $pin]]} continue
        lappend times [trim_arrival $pin]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# swap the threshold of a clock buffer one step faster or slower, and
# return the cell and its old master, or nothing where it has no step left
proc trim_step {cell direction} {
    set master [get_property $cell ref_name]
    set order {_75t_R _75t_L _75t_SL}
    if {![regexp {^(.*)(_75t_(R|L|SL))$} $master -> base tag]} {
        return {}
    }
    set index [expr {[lsearch $order $tag] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return {}
    }
    set swapped [get_lib_cells -quiet */$base[lindex $order $index]]
    if {$swapped eq {}} {
        return {}
    }
    trim_replace $cell [lindex $swapped 0]
    return [list [get_full_name $cell] $master]
}

# replace a clock buffer's master, which the tree stage may have kept
proc trim_replace {cell lib_cell} {
    set kept [[sta::sta_to_db_inst $cell] isDoNotTouch]
    if {$kept} {
        unset_dont_touch $cell
    }
    replace_cell $cell $lib_cell
    if {$kept} {
        set_dont_touch $cell
    }
}

# swap a clock buffer, or the buffer that drives it where it has no step
# left in that direction
proc trim_leaf {cell direction} {
    set swap [trim_step $cell $direction]
    if {$swap ne {}} {
        return $swap
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$driver eq {} || ![get_property [get_cells -of_objects $driver] is_buffer]} {
        return {}
    }
    return [trim_step [get_cells -of_objects $driver] $direction]
}

# the aim of a group: the reference plus its offset, or the group's own
# mean where the offset is empty
proc trim_aim {pins offset skip} {
    if {$offset eq {}} {
        return [expr {[tcl::mathop::+ {*}[lmap pin $pins {trim_arrival $pin}]] / [llength $pins]}]
    }
    return [expr {[trim_reference $skip] + $offset}]
}

# bring each register of a group within a bound of its aim
# The aim is taken again each round from the mean of the other core_clk
# registers, by the measure of the project's targets check: late rising
# arrival at the slow corner, the offset groups, the SRAMs and the
# partitions left out of the mean. A leaf whose registers lie past the
# bound gets its buffer, or the buffer that drives it, one threshold faster
# or slower, which keeps the routing. The swap stays only where it brings
# the leaf's farthest register nearer the aim; three rounds at most.
proc trim_group {name pins offset bound skip} {
    for {set round 1} {$round <= 3} {incr round} {
        set aim [trim_aim $pins $offset $skip]
        set leaves [dict create]
        foreach pin $pins {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq {}} continue
            dict lappend leaves [get_full_name $driver] $pin
        }
        set swaps 0
        set undone 0
        dict for {driver leaf_pins} $leaves {
            set cell [get_cells -of_objects [get_pins $driver]]
            if {![get_property $cell is_buffer]} continue
            set times [lmap pin $leaf_pins {expr {[trim_arrival $pin] - $aim}}]
            set late [tcl::mathfunc::max {*}$times]
            set early [tcl::mathfunc::min {*}$times]
            set worst [expr {max($late, -$early)}]
            if {$worst <= $bound} continue
            set swap [trim_leaf $cell [expr {$late > -$early ? "faster" : "slower"}]]
            if {$swap eq {}} continue
            set times [lmap pin $leaf_pins {expr {[trim_arrival $pin] - $aim}}]
            if {max([tcl::mathfunc::max {*}$times], -[tcl::mathfunc::min {*}$times]) < $worst} {
                incr swaps
            } else {
                lassign $swap swapped master
                trim_replace [get_cells $swapped] [lindex [get_lib_cells */$master] 0]
                incr undone
            }
        }
        set aim [trim_aim $pins $offset $skip]
        set times [lmap pin $pins {expr {[trim_arrival $pin] - $aim}}]
        puts [format "eco: %s round %d, %d leaf buffers swapped, %d swaps undone, %+.1f to %+.1f ps about %.1f ps" \
            $name $round $swaps $undone [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $aim]
        if {$swaps == 0} break
    }
}

# report an offset group by the targets check's measure
proc trim_report {name pins offset skip} {
    set reference [trim_reference $skip]
    set times [lmap pin $pins {expr {[trim_arrival $pin] - $reference}}]
    puts [format "eco: %s group at %+.1f ps on average, %+.1f to %+.1f ps, planned %+d ps, against %.1f ps" \
        $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $offset $reference]
}
