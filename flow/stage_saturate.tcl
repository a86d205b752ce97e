# Metal-only change of release 1.3

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco/hold_wires.tcl
source $flow_dir/eco/stream.tcl
source $flow_dir/eco/leaves.tcl
source $flow_dir/$level/saturate.tcl
foreach name {START_DATABASE START_DEF} {
    if {![info exists ::env($name)]} {
        error "saturate: the environment variable $name is not set"
    }
}
set start_database $::env(START_DATABASE)
set start_def $::env(START_DEF)
if {[info exists ::env(PARTITION_GDS)]} {
    set block_gds [list [file normalize $::env(PARTITION_GDS)]]
}
set step stage
if {[info exists ::env(SATURATE_STEP)]} {
    set step $::env(SATURATE_STEP)
}
set route_list $build/saturate_nets.txt
set changed_list $build/saturate_changed.txt
set blocked_list $build/saturate_blocked.txt
set released_list $build/saturate_released.txt

proc read_list {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc write_list {file names} {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
}

# run one step in a session of its own
proc run_step {name} {
    global build threads
    set ::env(SATURATE_STEP) $name
    set log $build/reports/saturate_$name.log
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads [info script] >& $log} result]} {
        error "saturate: the $name step failed, see $log: $result"
    }
    puts "saturate: $name step done, see $log"
}

# report the paths of the change and the read path
# The count paths end at the counters, the read path at read_data, and
# the capacitance of the read path's nets shows what the new loads near
# them cost in coupling.
proc report_change {file} {
    global saturate_ports saturate_width count_register
    set channel [open $file w]
    foreach corner {slow fast} path_delay {max min} {
        foreach port $saturate_ports {
            set pins {}
            for {set bit 0} {$bit < $saturate_width} {incr bit} {
                lappend pins [get_pins [format $count_register $port $bit]/D]
            }
            set path [lindex [find_timing_paths -to $pins -path_delay $path_delay -corner $corner -sort_by_slack] 0]
            puts $channel [format "count %d %s %s slack %.1f ps from %s to %s" $port $corner \
                [dict get {max setup min hold} $path_delay] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    set read_pins [get_pins u_regs.read_data*/D]
    set path [lindex [find_timing_paths -to $read_pins -path_delay max -corner slow -sort_by_slack] 0]
    puts $channel [format "read path slow setup slack %.1f ps from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        puts $channel [format "  read path net %s cap %s fF" [get_full_name $net] [get_property $net capacitance]]
    }
    close $channel
    set count_pins [get_pins u_regs.miss_count*/D]
    tee -quiet -file [file rootname $file].paths [list report_checks -to $count_pins -path_delay max \
        -group_path_count 4 -endpoint_path_count 1 -fields {cap slew} -digits 1]
}

# plan, edit and route, until the change's nets route clean
# A violation of a routed net against a held signal net releases that net,
# which is then routed too. A violation between routed nets alone, where
# held wires leave a claimed spare's pins no access, blocks that spare,
# and the plan is made again without it. Clock and supply nets are never
# released.
if {$step eq "stage"} {
    file delete $blocked_list $released_list
    set routed_clean 0
    for {set attempt 1} {$attempt <= 4 && !$routed_clean} {incr attempt} {
        run_step claim
        if {![catch {run_step route} message]} {
            set routed_clean 1
            break
        }
        set routed [dict create]
        foreach name [read_list $route_list] {
            dict set routed $name 1
        }
        set claimed {}
        foreach line [read_list $build/saturate_claimed.txt] {
            if {[string match #* $line]} continue
            lappend claimed [lrange $line 0 3]
        }
        set released [read_list $released_list]
        set blocked [read_list $blocked_list]
        set found 0
        set channel [open $build/reports/saturate_nets_drc.rpt]
        set sources {}
        foreach line [split [read $channel] \n] {
            regexp {^\s+srcs: (.*)$} $line -> sources
            if {![regexp {^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x y]} continue
            set nets [lmap source $sources {expr {[regexp {^net:(.*)$} $source -> name] ? $name : [continue]}}]
            set held [lmap name $nets {expr {[dict exists $routed $name] ? [continue] : $name}}]
            if {[llength $held] == [llength $nets]} continue
            if {$held eq {}} {
                set nearest {}
                foreach entry $claimed {
                    lassign $entry name - spare_x spare_y
                    set gap [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {$gap < 1.5 && ($nearest eq {} || $gap < [lindex $nearest 0])} {
                        set nearest [list $gap $name]
                    }
                }
                if {$nearest eq {}} {
                    error "saturate: routed nets $nets fail at $x $y, away from any claimed spare: $message"
                }
                lappend blocked [lindex $nearest 1]
                incr found
                puts "saturate: [lindex $nearest 1] is blocked, since its nets $nets fail at $x $y"
            }
            foreach name $held {
                if {[string match clknet* $name] || $name in {VDD VSS}} {
                    error "saturate: a routed net fails against $name, which is not released: $message"
                }
                lappend released $name
                incr found
                puts "saturate: held net $name is released"
            }
        }
        close $channel
        if {$found == 0} {
            error "saturate: $message"
        }
        write_list $blocked_list [lsort -unique $blocked]
        write_list $released_list [lsort -unique $released]
    }
    if {!$routed_clean} {
        error "saturate: the change's nets did not route clean in four attempts"
    }
    splice_nets $build/saturate_edited.def $build/saturate_nets.def \
        [dict create {*}[concat {*}[lmap name [read_list $route_list] {list $name 1}]]] $build/saturate_routed.def
    run_step finish
    exit
}
if {$step eq "route"} {
    route_held $build/saturate_edited.def $route_list $build/saturate_nets.def
    exit
}
if {$step eq "finish"} {
    set channel [open $changed_list]
    set changes [split [string trim [read $channel]] \n]
    close $channel
    finish_held saturate $build/saturate_routed.def $start_def $changes 0
    report_change $build/reports/saturate_after.txt
    exit
}
if {$step ne "claim"} {
    error "saturate: unknown step $step"
}

# open the 1.2 top with its extraction
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $start_database
read_constraints
read_parasitic_model
set_propagated_clock [all_clocks]
source $flow_dir/$level/clock.tcl
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $start_database].spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_block_properties $build/saturate_properties.txt
report_change $build/reports/saturate_before.txt

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_centre {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [centre [$term getInst]]
        }
    }
    error "saturate: net [$net getName] has no driver"
}

# list the copies of a register's output, through buffers and inverters
# Each copy is a net name, its polarity (1 for the register's state), the
# centre of its driver, the delay of the cells before that driver, and
# the driver's delay for each fF of load.
proc copies {net polarity depth {before 0}} {
    global driver_slope driver_delay
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq {}} {
        error "saturate: net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    set slope [dict get $driver_slope [string range $master 0 2]]
    set result [list [list [$net getName] $polarity [centre $driver] $before $slope]]
    if {$depth == 0} {
        return $result
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        switch -glob [[$inst getMaster] getName] {
            BUF* {set next $polarity}
            INV* {set next [expr {!$polarity}]}
            default continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            set delay [dict get $driver_delay [string range [[$inst getMaster] getName] 0 2]]
            lappend result {*}[copies $output $next [expr {$depth - 1}] [expr {$before + $delay}]]
        }
    }
    return $result
}

# estimate the delay of a cell that drives a wire of the given length
proc gate_delay {master length} {
    global cell_delay wire_cap pin_cap
    lassign [dict get $cell_delay $master] intrinsic slope
    return [expr {$intrinsic + $slope * ($wire_cap * $length + $pin_cap)}]
}

# find the earliest copy of a bit with the given polarity at a point
proc nearest_copy {bit polarity point} {
    global wire_cap pin_cap
    set best {}
    foreach copy $bit {
        lassign $copy name sense position before slope
        if {$sense != $polarity} continue
        set arrival [expr {$before + $slope * ($wire_cap * [distance $point $position] + $pin_cap)}]
        if {$best eq {} || $arrival < [lindex $best 0]} {
            set best [list $arrival $name]
        }
    }
    return $best
}

proc tied_low {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [string match TIELO* [[[$term getInst] getMaster] getName]]
        }
    }
    return 0
}

# collect the free spares
# A spare is free while every input of it is tied.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set tied 1
    set inputs 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        incr inputs
        set net [$term getNet]
        if {$net eq "NULL" || ![tied_low $net]} {
            set tied 0
        }
    }
    if {$tied && $inputs > 0} {
        dict set free [$inst getName] [list [[$inst getMaster] getName] [centre $inst]]
    }
}
set spares_before $free
foreach name [read_list $blocked_list] {
    dict unset free $name
}
puts "saturate: [dict size $free] free spares, [llength [read_list $blocked_list]] blocked"

proc spare_position {name} {
    global spares_before
    return [lindex [dict get $spares_before $name] 1]
}

proc spare_pins {kinds name} {
    global spares_before
    return [dict get $kinds [lindex [dict get $spares_before $name] 0]]
}

# find each counter's bits and the loads of its event register
# The loads of the event register, apart from scan inputs, move to the
# new step signal. The event net keeps its scan load and feeds the root.
set counters [dict create]
foreach port $saturate_ports {
    set bits {}
    set points {}
    for {set bit 0} {$bit < $saturate_width} {incr bit} {
        set inst [$block findInst [format $count_register $port $bit]]
        if {$inst eq "NULL"} {
            error "saturate: no register [format $count_register $port $bit]"
        }
        lappend bits [copies [[$inst findITerm QN] getNet] 0 3]
        lappend points [centre $inst]
    }
    set event [$block findInst [format $event_register $port]]
    if {$event eq "NULL"} {
        error "saturate: no register [format $event_register $port]"
    }
    set loads {}
    set event_net {}
    set pending [list [[$event findITerm QN] getNet]]
    while {$pending ne {}} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$pin ne "SI"} {
                if {$event_net ne {} && $event_net ne [$net getName]} {
                    error "saturate: the loads of [$event getName] sit on more than one net"
                }
                set event_net [$net getName]
                lappend loads [list [$inst getName] $pin [centre $inst]]
            }
        }
    }
    if {$loads eq {}} {
        error "saturate: [$event getName] drives no logic"
    }
    dict set counters $port [dict create bits $bits points $points event_net $event_net loads $loads]
    puts "saturate: count $port, event net $event_net with [llength $loads] loads: [join [lmap load $loads {lrange $load 0 1}]]"
}

# plan the change of each counter
# The event's loads move onto the inverted step, NOT miss_event OR full,
# from an OR beside them. full is bit 0 AND the upper flag, a NOR2 of
# their inverted outputs. The flag is a spare flop that registers the
# AND of bits 1 to 15, built from groups of up to four bits: two pairs,
# or a pair and a bit, joined either as NAND2 (or OR2 on the inverted
# bits) into a NOR2, or as NOR2 on the inverted bits (or an AND on the
# bits) into an AND. Every choice takes the spare that gives the
# earliest estimated arrival.
set plan {}
set claimed_list {}

proc claim {name kinds inputs output {output_pin Y}} {
    global plan claimed_list free
    set pins [spare_pins $kinds $name]
    if {[llength $pins] != [llength $inputs]} {
        error "saturate: $name takes [llength $pins] inputs, not [llength $inputs]"
    }
    set connections {}
    foreach group $pins net $inputs {
        foreach pin $group {
            lappend connections $pin $net
        }
    }
    lappend plan [list $name $connections $output_pin $output]
    lappend claimed_list $name
    dict unset free $name
}

# list the free spares of some kinds within reach of a point
proc candidates {kinds point {exclude {}}} {
    global free saturate_reach
    set found {}
    dict for {name entry} $free {
        lassign $entry master position
        if {![dict exists $kinds $master] || $name in $exclude} continue
        if {[distance $point $position] <= $saturate_reach} {
            lappend found $name
        }
    }
    return [lsort $found]
}

# choose the spare for a pair of bits that drives a point earliest
proc pair_choice {bits pair polarity point exclude} {
    global and_pins nand_pins nor_pins or_pins
    set options [expr {$polarity ? [list nor_pins 0 and_pins 1] : [list nand_pins 1 or_pins 0]}]
    set best {}
    foreach {kinds input_sense} $options {
        foreach name [candidates [set ::$kinds] $point $exclude] {
            set position [spare_position $name]
            set arrival 0.0
            set inputs {}
            foreach bit $pair {
                set copy [nearest_copy [lindex $bits $bit] $input_sense $position]
                if {$copy eq {}} {
                    set arrival {}
                    break
                }
                set arrival [expr {max($arrival, [lindex $copy 0])}]
                lappend inputs [lindex $copy 1]
            }
            if {$arrival eq {}} continue
            set arrival [expr {$arrival + [gate_delay [spare_master $name] [distance $position $point]]}]
            if {$best eq {} || $arrival < [lindex $best 0]} {
                set best [list $arrival $name $kinds $inputs]
            }
        }
    }
    return $best
}

proc spare_master {name} {
    global spares_before
    return [lindex [dict get $spares_before $name] 0]
}

# choose the spare for a group of bits that drives a point earliest
# A group is two operands, each a pair of bits or a single bit.
proc group_choice {bits operands centre point} {
    global nor_pins and_pins
    set best {}
    foreach {top_kinds operand_polarity} {nor_pins 0 and_pins 1} {
        foreach top [candidates [set ::$top_kinds] $centre] {
            set top_point [spare_position $top]
            set exclude [list $top]
            set choices {}
            foreach operand $operands {
                if {[llength $operand] == 2} {
                    set choice [pair_choice $bits $operand $operand_polarity $top_point $exclude]
                    if {$choice ne {}} {
                        lappend exclude [lindex $choice 1]
                    }
                } else {
                    set choice [nearest_copy [lindex $bits $operand] $operand_polarity $top_point]
                }
                if {$choice eq {}} break
                lappend choices $choice
            }
            if {[llength $choices] != [llength $operands]} continue
            set arrival [expr {max([lindex $choices 0 0], [lindex $choices 1 0]) \
                + [gate_delay [spare_master $top] [distance $top_point $point]]}]
            if {$best eq {} || $arrival < [lindex $best 0]} {
                set best [list $arrival $top $top_kinds $choices]
            }
        }
    }
    return $best
}

# choose the spare of some kinds that joins two signals at a point earliest
proc join_choice {kinds one two point} {
    set best {}
    foreach name [candidates $kinds [middle [list [lindex $one 1] [lindex $two 1]]]] {
        set position [spare_position $name]
        set arrival [expr {max([lindex $one 2], [lindex $two 2]) + [gate_delay [spare_master $name] [distance $position $point]]}]
        if {$best eq {} || $arrival < [lindex $best 0]} {
            set best [list $arrival $name]
        }
    }
    return $best
}

# choose the nearest spare of some kinds to a point
proc nearest_choice {kinds point} {
    set best {}
    foreach name [candidates $kinds $point] {
        set gap [distance $point [spare_position $name]]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $name]
        }
    }
    return [lindex $best 1]
}

# put the ORs beside the event's loads first, then the NOR2s beside bit 0
# and the flops beside them, each counter in turn
foreach role {final full_gate flop} {
    dict for {port counter} $counters {
        set points [dict get $counter points]
        switch $role {
            final {
                set kinds $final_pins
                set point [middle [lmap load [dict get $counter loads] {lindex $load 2}]]
            }
            full_gate {
                set kinds $nor_pins
                set point [middle [list [spare_position [dict get $counter final]] [lindex $points 0]]]
            }
            flop {
                set kinds $flop_pins
                set point [spare_position [dict get $counter full_gate]]
            }
        }
        set name [nearest_choice $kinds $point]
        if {$name eq {}} {
            error "saturate: no spare for the $role of count $port within reach"
        }
        dict unset free $name
        dict set counters $port $role $name
    }
}

dict for {port counter} $counters {
    set bits [dict get $counter bits]
    set points [dict get $counter points]
    set prefix saturate_count$port
    set final [dict get $counter final]
    set full_gate [dict get $counter full_gate]
    set flop [dict get $counter flop]
    set flop_point [spare_position $flop]
    set bit_zero [nearest_copy [lindex $bits 0] 0 [spare_position $full_gate]]
    claim $final $final_pins [list ${prefix}_full [dict get $counter event_net]] ${prefix}_step_n
    claim $full_gate $nor_pins [list ${prefix}_upper_n [lindex $bit_zero 1]] ${prefix}_full
    puts "saturate: count $port takes $final, $full_gate and the flop $flop"

    # split bits 1 and up into groups of four by place, farthest first
    set left {}
    for {set bit 1} {$bit < [llength $bits]} {incr bit} {
        lappend left $bit
    }
    set groups {}
    while {$left ne {}} {
        set far [lindex [lsort -real -decreasing -index 0 [lmap bit $left {list [distance [lindex $points $bit] $flop_point] $bit}]] 0 1]
        set near [lmap entry [lsort -real -index 0 [lmap bit $left {list [distance [lindex $points $bit] [lindex $points $far]] $bit}]] {lindex $entry 1}]
        set group [lrange $near 0 3]
        lappend groups $group
        set left [lmap bit $left {expr {$bit in $group ? [continue] : $bit}}]
    }

    # map each group in the form that gives it the earliest arrival
    set tops {}
    set index 0
    foreach group $groups {
        if {[llength $group] == 4} {
            set operands [list [lrange $group 0 1] [lrange $group 2 3]]
        } elseif {[llength $group] == 3} {
            set operands [list [lrange $group 0 1] [lindex $group 2]]
        } else {
            set operands [list [lindex $group 0] [lindex $group 1]]
        }
        set best [group_choice $bits $operands [middle [lmap bit $group {lindex $points $bit}]] $flop_point]
        if {$best eq {}} {
            error "saturate: no spares left within reach for bits $group of count $port"
        }
        lassign $best arrival top top_kinds choices
        set inputs {}
        foreach operand $operands choice $choices half {0 1} {
            if {[llength $operand] == 2} {
                lassign $choice - name kinds pair_inputs
                claim $name [set $kinds] $pair_inputs ${prefix}_pair${index}$half
                lappend inputs ${prefix}_pair${index}$half
            } else {
                lappend inputs [lindex $choice 1]
            }
        }
        claim $top [set $top_kinds] $inputs ${prefix}_group$index
        lappend tops [list ${prefix}_group$index [spare_position $top] $arrival]
        incr index
    }

    # join the nearest groups in pairs until one signal is left
    set level 0
    while {[llength $tops] > 1} {
        set joined {}
        set index 0
        while {$tops ne {}} {
            set tops [lassign $tops one]
            if {$tops eq {}} {
                lappend joined $one
                break
            }
            set nearest [lindex [lsort -real -index 0 [lmap entry $tops {list [distance [lindex $one 1] [lindex $entry 1]] $entry}]] 0 1]
            set tops [lsearch -all -inline -not -exact $tops $nearest]
            set best [join_choice $and_pins $one $nearest $flop_point]
            if {$best eq {}} {
                error "saturate: no AND within reach to join groups of count $port"
            }
            lassign $best arrival name
            set output ${prefix}_join$level$index
            claim $name $and_pins [list [lindex $one 0] [lindex $nearest 0]] $output
            lappend joined [list $output [spare_position $name] $arrival]
            incr index
        }
        set tops $joined
        incr level
    }
    dict set counters $port upper [lindex $tops 0 0]
    puts [format "saturate: count %s upper bits estimated at the flop %.0f ps after the registers" $port [lindex $tops 0 2]]
}

# clock each flag from the nearest leaf that is in no offset group and on
# no port register branch, and put it on the scan chain there, after the
# nearest flop of that leaf whose output drives the next scan input
# directly
set leaves [free_leaves $port_groups]
set leaf_registers {}
dict for {leaf cells} $leaves {
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm QN] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
            lappend leaf_registers [list $leaf [$inst getName] [centre $inst]]
        }
    }
}
dict for {port counter} $counters {
    set flop [dict get $counter flop]
    set flop_point [spare_position $flop]
    set nearest {}
    foreach entry $leaf_registers {
        set gap [distance $flop_point [lindex $entry 2]]
        if {$nearest eq {} || $gap < [lindex $nearest 0]} {
            set nearest [list $gap [lindex $entry 0]]
        }
    }
    if {$nearest eq {}} {
        error "saturate: no free leaf of core_clk for the flag of count $port"
    }
    set leaf [$block findNet [lindex $nearest 1]]
    set registers {}
    foreach term [$leaf getITerms] {
        set inst [$term getInst]
        if {[$inst findITerm QN] eq "NULL" || [$inst findITerm SI] eq "NULL" || [[$term getMTerm] getName] ne "CLK"} continue
        lappend registers [list [distance $flop_point [centre $inst]] [$inst getName]]
    }
    set previous {}
    foreach entry [lsort -real -index 0 $registers] {
        set inst [$block findInst [lindex $entry 1]]
        foreach term [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$term getMTerm] getName] eq "SI" && [[$term getInst] getName] ne [$inst getName]} {
                set previous $inst
                set successor [list [[$term getInst] getName] SI]
                break
            }
        }
        if {$previous ne {}} break
    }
    if {$previous eq {}} {
        error "saturate: no flop of [$leaf getName] drives a scan input"
    }
    claim $flop [list [spare_master $flop] {D CLK SE SI}] \
        [list [dict get $counter upper] [$leaf getName] [[[$previous findITerm SE] getNet] getName] \
            [[[$previous findITerm QN] getNet] getName]] saturate_count${port}_upper_n QN
    dict set counters $port successor $successor
    puts "saturate: count $port flag $flop on [$leaf getName], after [$previous getName] on its chain"
}
puts "saturate: [llength $claimed_list] spares claimed"

# write the claimed cells and the spares left
set channel [open $build/saturate_claimed.txt w]
puts $channel "# spare master x_um y_um output"
foreach entry $plan {
    lassign $entry name connections - output
    lassign [dict get $spares_before $name] master position
    puts $channel [format "%s %s %.3f %.3f %s" $name $master {*}$position $output]
}
close $channel

# keep the start's spare list without the claimed cells
set channel [open [file dirname $start_database]/spares_list.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set channel [open $build/spares_list.txt w]
foreach line $lines {
    if {[lindex $line 1] ni $claimed_list} {
        puts $channel $line
    }
}
close $channel

# connect the claimed spares
# A claimed input leaves its tie net, and the output drives a new net.
proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}
set changed [dict create]
set routed [dict create]
foreach entry $plan {
    lassign $entry name connections output_pin output
    set inst [$block findInst $name]
    dict for {pin net_name} $connections {
        set term [$inst findITerm $pin]
        dict set changed [[$term getNet] getName] 1
        $term disconnect
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [new_net $net_name]
        } elseif {![string match saturate_* $net_name]} {
            dict set changed $net_name 1
        }
        $term connect $net
        dict set routed $net_name 1
    }
    set term [$inst findITerm $output_pin]
    if {[$term getNet] ne "NULL"} {
        error "saturate: the output of $name already drives [[$term getNet] getName]"
    }
    $term connect [new_net $output]
    dict set routed $output 1
}

# move the event's loads onto the inverted step
dict for {port counter} $counters {
    set step [new_net saturate_count${port}_step_n]
    foreach load [dict get $counter loads] {
        lassign $load name pin
        set term [[$block findInst $name] findITerm $pin]
        $term disconnect
        $term connect $step
    }
    dict set changed [dict get $counter event_net] 1
    dict set routed [dict get $counter event_net] 1

    # the chain's next flop now follows the flag
    lassign [dict get $counter successor] name pin
    set term [[$block findInst $name] findITerm $pin]
    dict set changed [[$term getNet] getName] 1
    $term disconnect
    $term connect [$block findNet saturate_count${port}_upper_n]
}
# A tie net that keeps no load loses its wires but stays on its tie cell,
# since sign-off counts a cell with no net as removed.
dict for {name -} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict unset routed $name
    } else {
        dict set routed $name 1
    }
}
puts "saturate: [dict size $changed] nets of the start changed, [dict size $routed] nets to route"

# write the edited layout and the nets to route
# Released nets are routed again with the change's own.
foreach name [read_list $released_list] {
    dict set routed $name 1
    dict set changed $name 1
}
write_def $build/saturate_edited.def
write_list $route_list [dict keys $routed]
write_list $changed_list [dict keys $changed]
