# Clock trims on the routed database

# late clock arrival at a pin in ps, as the target report reads it
proc trim_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# mean late arrival of the level's own core_clk registers outside the groups
proc trim_reference {skip} {
    set times {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_full_name $pin] in $skip} continue
        lappend times [trim_arrival $pin]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# swap the threshold of a clock buffer one step faster or slower
proc trim_step {cell direction} {
    set master [get_property $cell ref_name]
    set order {_75t_R _75t_L _75t_SL}
    if {![regexp {^(.*)(_75t_(R|L|SL))$} $master -> base tag]} {
        return 0
    }
    set index [expr {[lsearch $order $tag] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return 0
    }
    set swapped [get_lib_cells -quiet */$base[lindex $order $index]]
    if {$swapped eq {}} {
        return 0
    }
    set kept [[sta::sta_to_db_inst $cell] isDoNotTouch]
    if {$kept} {
        unset_dont_touch $cell
    }
    replace_cell $cell [lindex $swapped 0]
    if {$kept} {
        set_dont_touch $cell
    }
    return 1
}

# swap a clock buffer, or the buffer that drives it where it has no step
# left in that direction
proc trim_leaf {cell direction} {
    if {[trim_step $cell $direction]} {
        return 1
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$driver eq {} || ![get_property [get_cells -of_objects $driver] is_buffer]} {
        return 0
    }
    return [trim_step [get_cells -of_objects $driver] $direction]
}

# bring each leaf of a register group within a bound of its target
# A leaf whose group pins lie past the bound gets its buffer one threshold
# faster or slower, which keeps the routing, for up to three rounds. The
# target is a fixed time, or the group's own mean where it is empty.
proc trim_group {name pins target bound} {
    for {set round 1} {$round <= 3} {incr round} {
        set aim $target
        if {$aim eq {}} {
            set aim [expr {[tcl::mathop::+ {*}[lmap pin $pins {trim_arrival $pin}]] / [llength $pins]}]
        }
        set leaves [dict create]
        foreach pin $pins {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq {}} continue
            dict lappend leaves [get_full_name $driver] [trim_arrival $pin]
        }
        set swaps 0
        dict for {driver times} $leaves {
            set cell [get_cells -of_objects [get_pins $driver]]
            if {![get_property $cell is_buffer]} continue
            if {[tcl::mathfunc::max {*}$times] > $aim + $bound} {
                incr swaps [trim_leaf $cell faster]
            } elseif {[tcl::mathfunc::min {*}$times] < $aim - $bound} {
                incr swaps [trim_leaf $cell slower]
            }
        }
        set times [lmap pin $pins {expr {[trim_arrival $pin] - $aim}}]
        puts [format "eco: %s round %d, %d leaf buffers swapped, %+.1f to %+.1f ps about %.1f ps" $name $round $swaps \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $aim]
        if {$swaps == 0} break
    }
}
