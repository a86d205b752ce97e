# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
load_stage place {slow fast}
source $flow_dir/$level/clock.tcl

# open the south strip, where the level keeps one, to the buffers to come
if {[info exists south_strip] && $south_strip > 0} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

# buffer the ports where the level asks for it
if {$buffer_inputs} {
    buffer_ports -inputs -buffer_cell $port_buffer
}
if {[info exists buffer_outputs] && $buffer_outputs} {
    buffer_ports -outputs -buffer_cell $port_buffer
}

# the inputs whose single load is a buffer, with that buffer's distance
# from the pin in um
proc input_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lassign [$bterm getFirstPinLocation] placed pin_x pin_y
        if {!$placed} {
            error "port buffers: input [$bterm getName] has no placed pin"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend found [list $bterm $inst [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
    }
    return $found
}

# bring each input's buffer next to its pin, where the level asks for it
# Repair at placement may leave the buffer of an input far from its pin,
# as where the pin stands over an SRAM row and the buffer under it. The
# port then drives that wire itself, and the timing view, which times the
# port's wire at one input slew, misstates the input's setup for other
# slews by up to 3.5 ps on 48 um. Each such buffer moves onto its pin,
# kept inside the core, and the legalizer finds it the nearest free site.
if {[info exists port_buffer_reach]} {
    set core [[ord::get_db_block] getCoreArea]
    set moved {}
    foreach item [input_port_buffers] {
        lassign $item bterm inst distance
        if {$distance <= $port_buffer_reach} continue
        lassign [$bterm getFirstPinLocation] placed pin_x pin_y
        set master [$inst getMaster]
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend moved [$inst getName]
    }
}
detailed_placement
if {[info exists port_buffer_reach]} {
    set farthest 0.0
    foreach item [input_port_buffers] {
        lassign $item bterm inst distance
        if {[$inst getName] in $moved && $distance > $port_buffer_reach} {
            error [format "port buffers: %s of input %s stands %.1f um from its pin after legalizing, more than %.1f um" \
                [$inst getName] [$bterm getName] $distance $port_buffer_reach]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "port buffers: %d moved next to their pins, every input's buffer within %.1f um of its pin" \
        [llength $moved] $farthest]
}

# clock pins of the registers on the paths of some ports
proc port_register_clock_pins {patterns} {
    set pins {}
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    if {$inputs ne {}} {
        foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $endpoint is_port]} continue
            lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
        }
    }
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {$outputs ne {}} {
        foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
            if {![get_property $startpoint is_port] && [get_property $startpoint is_register_clock]} {
                lappend pins $startpoint
            }
        }
    }
    if {$pins eq {}} {
        error "clock plan: no registers on the paths of $patterns"
    }
    return [get_pins [lsort -unique [lmap pin $pins {get_full_name $pin}]]]
}

# clock arrival at a pin in ps, midway between early and late, at a corner
proc clock_arrival {pin corner} {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq {}} {
        error "clock plan: no clock reaches [get_full_name $pin]"
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock plan: no rising clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# mean, least and most arrival of some pins at a corner
proc arrival_spread {pins corner} {
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# centre of some pins in um
proc pin_centre {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# find the port registers of each interface
set port_group_pins {}
foreach {group clock patterns} $port_groups {
    dict set port_group_pins $group [port_register_clock_pins $patterns]
    puts "clock plan: [llength [dict get $port_group_pins $group]] $clock registers on the $group ports"
}

# The tree builder would keep the placement's ideal offsets as latencies,
# so they are taken off before it runs.
set offset_pins {}
foreach {group offset kind clusters} $offset_groups {
    set pins [concat {*}$clusters]
    if {$kind ne "skew"} {
        unset_clock_latency [get_pins $pins]
    }
    lappend offset_pins {*}$pins
}

# estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# give the port registers of each interface a branch of their own
# Only pins on the clock's own net move. Port registers behind a clock gate
# stay on the gate's branch.
proc make_branch {name pins root_net buffer} {
    set moved [lmap pin $pins {
        if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $root_net]} continue
        set pin
    }]
    if {[llength $moved] < 2} {
        puts "clock plan: $name has no branch of its own, [llength $moved] registers on the clock net"
        return {}
    }
    set branch [insert_buffer -buffer_cell $buffer -load_pins $moved -buffer_name ${name}_clock_branch \
        -net_name ${name}_clock_branch]
    puts "clock plan: the $name branch drives [llength $moved] of [llength $pins] registers"
    return $branch
}
if {$port_branches} {
    foreach {group clock patterns} $port_groups {
        make_branch $group [dict get $port_group_pins $group] [get_nets -of_objects [get_ports $clock]] $clock_root_buffer
    }
}

# build the trees
# Groups of the kind skew keep their planned latency on their registers'
# clock pins. The router's hook adds the option that has its tree builder
# build that latency as skew. Without it the builder ignores the latency,
# and the report below shows the group at the tree's mean.
set tree_options {}
run_hook cts_options

# A level may give the tree builder a skew group's latency with a
# correction, where the builder is seen to land the group off its plan.
if {[info exists skew_correction]} {
    foreach {group offset kind clusters} $offset_groups {
        if {$kind ne "skew"} continue
        set_clock_latency [expr {$offset + $skew_correction}] [concat {*}$clusters]
        puts "clock plan: $group built with [expr {$offset + $skew_correction}] ps for its plan of $offset ps"
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster {*}$tree_options
run_hook cts_tree

# time the tree and read the port budgets against it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival of the level's own registers, offset groups aside
proc reference_arrival {clock corner} {
    global offset_pins
    set skip [lmap pin $offset_pins {get_full_name $pin}]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro] || [get_full_name $pin] in $skip} continue
        lappend pins $pin
    }
    return [lindex [arrival_spread $pins $corner] 0]
}

# move each cluster of a tap group up its own branch of the tree
# The cluster leaves its leaf net for the latest net on its way to the
# root that arrives ahead of the target by more than a buffer. A buffer at
# the cluster drives it from there, and small buffers go in front of that
# one while they bring the cluster nearer the target. Tree buffers left
# without loads are removed.
proc hang_on_tap {name pins target tap_buffer buffer} {
    global tap_delay
    lassign [pin_centre $pins] x y
    set leaf [get_nets -of_objects [lindex $pins 0]]
    set net $leaf
    set tap {}
    set tap_arrival {}
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq {}} break
        set arrival [clock_arrival $driver slow]
        if {$arrival < $target - $tap_delay} {
            set tap $net
            set tap_arrival $arrival
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![get_property $cell is_buffer]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$tap eq {}} {
        error "clock plan: no net on the way to the root arrives early enough for $name"
    }
    foreach pin $pins {
        disconnect_pin [get_full_name $leaf] [get_full_name $pin]
        connect_pin [get_full_name $tap] [get_full_name $pin]
    }
    set first [insert_buffer -buffer_cell $tap_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap]
    set added [list $first]

    # remove the tree buffers that drove only this cluster
    set net $leaf
    while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq {}} break
        set cell [get_cells -of_objects $driver]
        if {![get_property $cell is_buffer]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        delete_instance [get_full_name $cell]
    }
    estimate_parasitics -placement
    set arrival [lindex [arrival_spread $pins slow] 0]
    set tap_delay [expr {max(40.0, $arrival - $tap_arrival)}]

    set added [lengthen_chain $name $pins $added $target $buffer]
    puts [format "clock plan: %s moves up to %s (%.1f ps) with %d buffers, %.1f ps against %.1f" \
        $name [get_full_name $tap] $tap_arrival [llength $added] [lindex [arrival_spread $pins slow] 0] $target]
    return $added
}

# put buffers in front of a chain while that brings its pins nearer the target
proc lengthen_chain {name pins chain target buffer} {
    if {$chain ne {}} {
        unset_dont_touch $chain
    }
    lassign [pin_centre $pins] x y
    set arrival [lindex [arrival_spread $pins slow] 0]
    while {$arrival < $target && [llength $chain] < 12} {
        set loads [expr {$chain eq {} ? $pins : [get_pins -of_objects [lindex $chain end] -filter "direction == input"]}]
        set next [insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        estimate_parasitics -placement
        set longer [lindex [arrival_spread $pins slow] 0]
        if {abs($longer - $target) >= abs($arrival - $target)} {
            remove_buffers [list $next]
            estimate_parasitics -placement
            break
        }
        lappend chain $next
        set arrival $longer
    }
    set_dont_touch $chain
    return $chain
}

# delay the registers of a group leaf net by leaf net
# Each leaf net gets a chain of buffers in front of the group's pins on it.
# The chains are sized from the delay of one buffer and then trimmed by a
# buffer where a leaf still misses the target.
proc delay_leaves {name pins target buffer} {
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set step 20.0
    set chains {}
    set index 0
    dict for {net loads} $leaves {
        set arrival [lindex [arrival_spread $loads slow] 0]
        set count [expr {max(0, round(($target - $arrival) / $step))}]
        lassign [pin_centre $loads] x y
        set chain {}
        for {set link 0} {$link < $count} {incr link} {
            set first [insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
                -buffer_name ${name}_clock_delay_$index -net_name ${name}_clock_delay_$index]
            set loads [get_pins -of_objects $first -filter "direction == input"]
            lappend chain $first
        }
        dict set chains $index [list [dict get $leaves $net] $chain $x $y]
        incr index
    }
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set changed 0
        dict for {index entry} $chains {
            lassign $entry group_pins chain x y
            set arrival [lindex [arrival_spread $group_pins slow] 0]
            if {$arrival < $target - 8} {
                set loads [expr {$chain eq {} ? $group_pins : [get_pins -of_objects [lindex $chain end] -filter "direction == input"]}]
                lappend chain [insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
                    -buffer_name ${name}_clock_delay_$index -net_name ${name}_clock_delay_$index]
                incr changed
            } elseif {$arrival > $target + 8 && $chain ne {}} {
                remove_buffers [list [lindex $chain end]]
                set chain [lrange $chain 0 end-1]
                incr changed
            }
            dict set chains $index [list $group_pins $chain $x $y]
        }
        if {$changed == 0} break
    }
    set added 0
    dict for {index entry} $chains {
        set chain [lindex $entry 1]
        if {$chain ne {}} {
            set_dont_touch $chain
            incr added [llength $chain]
        }
    }
    estimate_parasitics -placement
    lassign [arrival_spread $pins slow] mean least most
    puts [format "clock plan: %s delayed on %d leaf nets by %d buffers, %.1f ps (%.1f to %.1f) against %.1f" \
        $name [dict size $leaves] $added $mean $least $most $target]
}

# build the planned offsets against the balanced tree
set tap_delay 60.0
set tap_chains {}
foreach {group offset kind clusters} $offset_groups {
    set reference [reference_arrival core_clk slow]
    set target [expr {$reference + $offset}]
    puts [format "clock plan: registers of core_clk arrive at %.1f ps on average, %s aims at %.1f ps" $reference $group $target]
    if {$kind eq "tap"} {
        set index 0
        foreach pins $clusters {
            dict set tap_chains ${group}_$index [list $offset $pins [hang_on_tap ${group}_$index $pins $target $tap_buffer $offset_buffer]]
            incr index
        }
    } elseif {$kind eq "leaf"} {
        delay_leaves $group [concat {*}$clusters] $target $offset_buffer
    }
}

# take a chain that arrives late off its upstream buffers, or up to the
# net that drives its tap, until it lies within the limit of the target
# A tree buffer left without loads is removed.
proc raise_chain {name pins chain target limit} {
    set arrival [lindex [arrival_spread $pins slow] 0]
    while {$arrival > $target + $limit && $chain ne {}} {
        set upstream [lindex $chain end]
        unset_dont_touch [list $upstream]
        if {[llength $chain] > 1} {
            remove_buffers [list $upstream]
            set chain [lrange $chain 0 end-1]
        } else {
            set input [get_pins -of_objects $upstream -filter "direction == input"]
            set net [get_nets -of_objects $input]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq {} || ![get_property [get_cells -of_objects $driver] is_buffer]} break
            set parent [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
            disconnect_pin [get_full_name $net] [get_full_name $input]
            connect_pin [get_full_name $parent] [get_full_name $input]
            while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
                set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
                set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
                delete_instance [get_full_name $cell]
            }
        }
        estimate_parasitics -placement
        set later $arrival
        set arrival [lindex [arrival_spread $pins slow] 0]
        puts [format "clock plan: %s raised from %.1f to %.1f ps against %.1f" $name $later $arrival $target]
    }
    set_dont_touch $chain
    return $chain
}

# The taps load the upper tree and make every register later, so the tap
# chains are lengthened once more against the final mean.
if {$tap_chains ne {}} {
    set reference [reference_arrival core_clk slow]
    puts [format "clock plan: registers of core_clk arrive at %.1f ps on average once the offsets stand" $reference]
    dict for {name entry} $tap_chains {
        lassign $entry offset pins chain
        if {[info exists tap_raise_limit]} {
            set chain [raise_chain $name $pins $chain [expr {$reference + $offset}] $tap_raise_limit]
        }
        set chain [lengthen_chain $name $pins $chain [expr {$reference + $offset}] $offset_buffer]
        puts [format "clock plan: %s with %d buffers, %.1f ps against %.1f" $name [llength $chain] \
            [lindex [arrival_spread $pins slow] 0] [expr {$reference + $offset}]]
    }
}

# bring the early registers of each port group up to its mean
# Registers far from the clock port sit on shorter branches; they get the
# same leaf chains as the late offset group.
foreach {group clock patterns} $port_groups {
    set pins [dict get $port_group_pins $group]
    set mean [lindex [arrival_spread $pins slow] 0]
    set early [lmap pin $pins {
        if {[clock_arrival $pin slow] > $mean - $port_group_limit + 10} continue
        set pin
    }]
    if {$early ne {}} {
        puts [format "clock plan: %d %s registers arrive over %d ps ahead of their mean" \
            [llength $early] $group [expr {$port_group_limit - 10}]]
        delay_leaves ${group}_port $early $mean $offset_buffer
    }
}

# delay the early registers of a group, leaf net by leaf net, to a target
# Each leaf net's early registers get a chain of buffers in front of them,
# sized from a step of 25 ps. One buffer of the chain then takes the
# threshold, and the chain the length, that leaves the leaf's farthest
# register nearest the target. A buffer moves a leaf by 20 to 30 ps, and a
# threshold step by 5 to 10 ps.
proc lift_leaves {name pins target buffer} {
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    regexp {^(.*)_75t_(R|L|SL)$} $buffer -> base
    set masters [lmap tag {SL L R} {string cat $base _75t_ $tag}]
    set index 0
    set added 0
    dict for {net loads} $leaves {
        set farthest [list apply {{pins target} {
            set times [lmap pin $pins {expr {[clock_arrival $pin slow] - $target}}]
            return [expr {max([tcl::mathfunc::max {*}$times], -[tcl::mathfunc::min {*}$times])}]
        }} $loads $target]
        set arrival [lindex [arrival_spread $loads slow] 0]
        set count [expr {max(1, round(($target - $arrival) / 25.0))}]
        set best [list [{*}$farthest] 0 {}]
        lassign [pin_centre $loads] x y
        set chain {}
        set inputs $loads
        for {set link 1} {$link <= $count + 1} {incr link} {
            set first [insert_buffer -buffer_cell $buffer -load_pins $inputs -location [list $x $y] \
                -buffer_name ${name}_clock_delay_$index -net_name ${name}_clock_delay_$index]
            set inputs [get_pins -of_objects $first -filter "direction == input"]
            lappend chain $first
            estimate_parasitics -placement
            foreach master $masters {
                replace_cell $first [lindex [get_lib_cells */$master] 0]
                set worst [{*}$farthest]
                if {$worst < [lindex $best 0]} {
                    set best [list $worst $link $master]
                }
            }
        }
        lassign $best worst length master
        # remove_buffers with no argument would remove every buffer
        set extra [lrange $chain $length end]
        if {$extra ne {}} {
            remove_buffers $extra
        }
        set chain [lrange $chain 0 [expr {$length - 1}]]
        if {$chain ne {}} {
            replace_cell [lindex $chain end] [lindex [get_lib_cells */$master] 0]
            set_dont_touch $chain
            incr added [llength $chain]
        }
        estimate_parasitics -placement
        incr index
    }
    lassign [arrival_spread $pins slow] mean least most
    puts [format "clock plan: %s lifted on %d leaf nets by %d buffers, %.1f ps (%.1f to %.1f) against %.1f" \
        $name [dict size $leaves] $added $mean $least $most $target]
}

# bring the early registers of each skew group up to its target
# The tree builder lands a skew group with a spread of its own: on the 1.5
# top the scoreboard group came out at +16.5 ps for its +40 ps plan, from
# +11 to +54 ps. On the routed database a leaf buffer can only be swapped
# a threshold slower, and one already in RVT not at all, so a level may
# ask for the registers more than 10 ps ahead of the plan to get leaf
# chains here, where they can still be placed.
if {[info exists lift_skew_groups] && $lift_skew_groups} {
    set reference [reference_arrival core_clk slow]
    foreach {group offset kind clusters} $offset_groups {
        if {$kind ne "skew"} continue
        set target [expr {$reference + $offset}]
        set early [lmap pin [concat {*}$clusters] {
            if {[clock_arrival $pin slow] >= $target - 10} continue
            set pin
        }]
        if {$early ne {}} {
            puts [format "clock plan: %d %s registers arrive over 10 ps ahead of %.1f ps" [llength $early] $group $target]
            lift_leaves ${group}_lift $early $target $offset_buffer
        }
    }
}

# report the tree, each port group and each offset group
proc report_tree {stage} {
    global build port_groups port_group_pins port_group_limit offset_groups offset_limit
    set channel [open $build/reports/${stage}_clock.rpt w]
    foreach corner {slow fast} {
        foreach {group clock patterns} $port_groups {
            lassign [arrival_spread [dict get $port_group_pins $group] $corner] mean least most
            set line [format "%s %s port group %s: mean %.1f ps, %+.1f to %+.1f ps" $stage $corner $group $mean \
                [expr {$least - $mean}] [expr {$most - $mean}]]
            if {$most - $mean > $port_group_limit || $mean - $least > $port_group_limit} {
                append line " (beyond +-$port_group_limit ps)"
            }
            puts $line
            puts $channel $line
        }
        if {$offset_groups eq {}} continue
        set reference [reference_arrival core_clk $corner]
        foreach {group offset kind clusters} $offset_groups {
            lassign [arrival_spread [concat {*}$clusters] $corner] mean least most
            set achieved [expr {$mean - $reference}]
            set line [format "%s %s offset group %s: %+.1f ps against %+d planned, spread %+.1f to %+.1f ps, reference %.1f ps" \
                $stage $corner $group $achieved $offset [expr {$least - $mean}] [expr {$most - $mean}] $reference]
            # Offsets are held to the plan where setup is judged. At the fast
            # corner they shrink with the buffer delays that build them.
            if {$corner eq "slow" && abs($achieved - $offset) > $offset_limit} {
                append line " (beyond +-$offset_limit ps of plan)"
            }
            puts $line
            puts $channel $line
        }
    }
    close $channel
    tee -file $build/reports/${stage}_clock.rpt -append -quiet {report_clock_latency -digits 1}
    tee -file $build/reports/${stage}_clock.rpt -append -quiet {report_clock_skew -digits 1}
}
report_tree cts_tree

# read the port budgets again against the finished tree
# The budgets count from the register that arrives nearest the mean, which
# the constraints pick when they are read. Read before the offsets and
# with no wire estimates, the pick can lie tens of ps off the mean at FF
# later, and hold repair then pads port paths that need nothing.
if {[info exists reread_port_reference] && $reread_port_reference} {
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# repair setup at the slow corner and hold at both
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_legality.rpt
report_tree cts

run_hook cts
save_stage cts

# report timing at both corners
set stage cts
source $flow_dir/report_timing.tcl
