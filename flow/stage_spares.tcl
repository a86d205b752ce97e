# Spare cell stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco/hold_wires.tcl
source $flow_dir/eco/stream.tcl
foreach name {START_DATABASE START_DEF} {
    if {![info exists ::env($name)]} {
        error "spares: the environment variable $name is not set"
    }
}
set start_database $::env(START_DATABASE)
set start_def $::env(START_DEF)
if {[info exists ::env(PARTITION_GDS)] && $::env(PARTITION_GDS) ne ""} {
    set block_gds [list [file normalize $::env(PARTITION_GDS)]]
}
set step place
if {[info exists ::env(SPARES_STEP)]} {
    set step $::env(SPARES_STEP)
}
set tie_list $build/spares_tie_nets.txt
set released_list $build/spares_released_nets.txt
set over_list $build/spares_over_nets.txt
set left_list $build/spares_left_nets.txt

# island contents
# A group gives two flops each a load enable (AO22), a gate before it
# (NOR2) and a decode; every island adds one each of the other gates, and
# its buffers. Every input is tied low through the island's own tie cells.
set group_cells {sdf SDFHx1 2 ao22_ AO22x1 2 nor2_ NOR2x1 2 nand2_ NAND2x1 1 inv INVx1 1}
set island_cells {nand2_ NAND2x1 1 inv INVx1 1 and2_ AND2x2 1 or2_ OR2x2 1 ao21_ AO21x1 1 oa21_ OA21x2 1}
set tie_master TIELOx1

# run one step in a session of its own
proc run_step {name} {
    global build threads
    set ::env(SPARES_STEP) $name
    set log $build/reports/spares_$name.log
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads [info script] >& $log} result]} {
        error "spares: the $name step failed, see $log: $result"
    }
    puts "spares: $name step done, see $log"
}

if {$step eq "place"} {
    read_libraries
    read_db $start_database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    write_block_properties $build/spares_properties.txt
    set database [ord::get_db]
    remove_fillers

    set start_places [dict create]
    foreach inst [$block getInsts] {
        dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # choose the islands
    # The level's settings give a list of islands: name, x and y in um,
    # flop groups and buffers.
    source $flow_dir/$level/spares.tcl
    puts "spares: [llength $islands] islands"

    # find the free places in the rows
    # A spare's pins are reached from M2, and every wire of the start stays
    # where it is, so spares go where no M1 or M2 wire of a signal net
    # passes within a site of them. Where the level's settings allow it, an
    # island that finds no such place near its centre goes into the gaps
    # between cells, and the nets over it are routed again with its ties.
    # Tie wires beside a port's net would add to the capacitance of its pin
    # in the level's timing view, so spares keep 2 um from every port's
    # wires. No clock wire is ever routed again.
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_y [[$block getCoreArea] yMin]
    set port_margin [expr {2 * $dbu}]
    set cells_taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend cells_taken $y [list [$box xMin] [$box xMax]]
        }
    }
    set keep_out {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wires_taken [dict create]
    set row_wires [dict create]
    set shape [odb::dbShape]
    set held_shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        set port [expr {[llength [$net getBTerms]] > 0}]
        set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]
            || [string match *_clock_* [$net getName]]}]
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {$port} {
                lappend keep_out [list [expr {[$shape xMin] - $port_margin}] [expr {[$shape yMin] - $port_margin}] \
                    [expr {[$shape xMax] + $port_margin}] [expr {[$shape yMax] + $port_margin}]]
            }
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            incr held_shapes
            set low [expr {$core_y + (([$shape yMin] - $core_y) / $row_height) * $row_height}]
            for {set y $low} {$y < [$shape yMax]} {incr y $row_height} {
                set left [expr {[$shape xMin] - $site}]
                set right [expr {[$shape xMax] + $site}]
                dict lappend wires_taken $y [list $left $right]
                if {$clock} {
                    dict lappend cells_taken $y [list $left $right]
                } else {
                    dict lappend row_wires $y [list $left $right [$net getName]]
                }
            }
        }
    }
    foreach box $keep_out {
        lassign $box x_low y_low x_high y_high
        set low [expr {$core_y + (($y_low - $core_y) / $row_height) * $row_height}]
        for {set y $low} {$y < $y_high} {incr y $row_height} {
            dict lappend cells_taken $y [list $x_low $x_high]
        }
    }

    # list the free spans of each row, without and with the wires
    proc free_spans {taken_lists} {
        global block site
        set spans {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [$box yMin]
            set list {}
            foreach taken $taken_lists {
                if {[dict exists $taken $y]} {
                    lappend list {*}[dict get $taken $y]
                }
            }
            set from [$box xMin]
            set origin [$box xMin]
            foreach span [concat [lsort -integer -index 0 $list] [list [list [$box xMax] [$box xMax]]]] {
                lassign $span left right
                set left [expr {min($left, [$box xMax])}]
                set start [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
                set end [expr {$origin + (($left - $origin) / $site) * $site}]
                if {$end - $start >= 3 * $site} {
                    lappend spans [list $start $end $y [$row getOrient]]
                }
                set from [expr {max($from, $right)}]
            }
        }
        return $spans
    }
    set spans [free_spans [list $cells_taken $wires_taken]]
    set gaps [free_spans [list $cells_taken]]
    set free 0
    foreach span $spans {
        incr free [expr {[lindex $span 1] - [lindex $span 0]}]
    }
    puts [format "spares: %d held M1 and M2 shapes leave %d free spans, %.0f um of row" \
        $held_shapes [llength $spans] [expr {double($free) / $dbu}]]

    # pack an island's cells into the free spans nearest to its centre
    proc span_distance {span x y} {
        lassign $span start end row_y
        set dx [expr {$x < $start ? $start - $x : ($x > $end ? $x - $end : 0)}]
        return [expr {$dx + abs($row_y - $y)}]
    }
    proc nearest_span {list width x y} {
        set best {}
        set index 0
        foreach span $list {
            if {[lindex $span 1] - [lindex $span 0] >= $width} {
                set distance [span_distance $span $x $y]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $index]
                }
            }
            incr index
        }
        return $best
    }
    proc take_span {list_name left right row_y} {
        upvar #0 $list_name list
        set kept {}
        foreach span $list {
            lassign $span start end y orient
            if {$y != $row_y || $end <= $left || $start >= $right} {
                lappend kept $span
                continue
            }
            if {$left - $start >= 3 * $::site} {
                lappend kept [list $start $left $y $orient]
            }
            if {$end - $right >= 3 * $::site} {
                lappend kept [list $right $end $y $orient]
            }
        }
        set list $kept
    }
    set released [dict create]
    proc nets_over {left right row_y} {
        global row_wires released
        set nets {}
        if {[dict exists $row_wires $row_y]} {
            foreach wire [dict get $row_wires $row_y] {
                lassign $wire wire_left wire_right net
                if {$wire_left < $right && $wire_right > $left && ![dict exists $released $net]} {
                    lappend nets $net
                }
            }
        }
        return [lsort -unique $nets]
    }
    proc place_island {units x y} {
        global spans gaps released row_wires spare_wire_reach
        set order [lsort -integer -decreasing -index 0 [lmap unit $units {
            list [expr {[[[lindex $unit 0] getMaster] getWidth] + [[[lindex $unit 1] getMaster] getWidth]}] {*}$unit
        }]]
        set widest [lindex $order 0 0]
        set nearest [nearest_span $spans $widest $x $y]
        set source spans
        if {$nearest eq {} || [lindex $nearest 0] > $spare_wire_reach * $::dbu} {
            set source gaps
        }
        foreach item $order {
            lassign $item width inst tie
            set best [nearest_span [set $source] $width $x $y]
            if {$best eq {}} {
                error "spares: no free span left for [$inst getName]"
            }
            lassign [lindex [set $source] [lindex $best 1]] start end row_y orient
            set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
            set left [expr {$start + (($left - $start) / $::site) * $::site}]

            # in the gaps, take the place within 2 um more that adds the
            # fewest nets to route again
            if {$source eq "gaps"} {
                set limit [expr {[lindex $best 0] + 2 * $::dbu}]
                set fewest {}
                foreach span $gaps {
                    lassign $span span_start span_end span_y span_orient
                    if {$span_end - $span_start < $width || [span_distance $span $x $y] > $limit} continue
                    set span_left [expr {min(max($x - $width / 2, $span_start), $span_end - $width)}]
                    set span_left [expr {$span_start + (($span_left - $span_start) / $::site) * $::site}]
                    set added [llength [nets_over $span_left [expr {$span_left + $width}] $span_y]]
                    if {$fewest eq {} || $added < [lindex $fewest 0]} {
                        set fewest [list $added $span_left $span_y $span_orient]
                    }
                }
                lassign $fewest - left row_y orient
            }
            set right [expr {$left + $width}]
            foreach cell [list $tie $inst] position [list $left [expr {$left + [[$tie getMaster] getWidth]}]] {
                $cell setOrient $orient
                $cell setLocation $position $row_y
                $cell setPlacementStatus PLACED
            }
            take_span spans $left $right $row_y
            take_span gaps $left $right $row_y
            if {$source eq "gaps"} {
                foreach net [nets_over $left $right $row_y] {
                    dict set released $net 1
                }
            }
        }
        return $source
    }

    # create and place each island
    # Each cell has a tie cell of its own beside it, which keeps the tie
    # wires within the pair and away from the wires of the start.
    set database [ord::get_db]
    set tie_cell [$database findMaster ${tie_master}_ASAP7_75t_R]
    set pairs {}
    foreach island $islands {
        lassign $island name x y groups buffers
        set counts [dict create]
        foreach {kind master count} $group_cells {
            dict incr counts $kind:$master [expr {$groups * $count}]
        }
        foreach {kind master count} $island_cells {
            dict incr counts $kind:$master $count
        }
        dict incr counts buf:BUFx2 $buffers
        set units {}
        set tie_index 0
        dict for {key count} $counts {
            lassign [split $key :] kind master
            set library_cell [$database findMaster ${master}_ASAP7_75t_R]
            if {$library_cell eq "NULL"} {
                error "spares: no cell ${master}_ASAP7_75t_R in the kit"
            }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $library_cell spare_${name}_$kind$index]
                set tie [odb::dbInst_create $block $tie_cell spare_${name}_tielo$tie_index]
                incr tie_index
                lappend units [list $inst $tie]
            }
        }
        if {[place_island $units [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] eq "gaps"} {
            puts "spares: island $name goes into the gaps between wires"
        }
        lappend pairs {*}$units
    }
    check_placement -verbose -report_file_name $build/reports/spares_placed_legality.rpt
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr moved
        }
    }
    if {$moved > 0} {
        error "spares: $moved cells of the start moved or changed"
    }

    # tie every input of each cell to its own tie cell
    set tie_names {}
    foreach pair $pairs {
        lassign $pair inst tie
        set net [odb::dbNet_create $block [$tie getName]_net]
        $net setSigType SIGNAL
        [$tie findITerm L] connect $net
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                $pin connect $net
            }
        }
        lappend tie_names [$net getName]
    }
    global_connect
    set route_names [dict create]
    foreach name [concat $tie_names [dict keys $released]] {
        dict set route_names $name 1
    }
    set channel [open $tie_list w]
    puts $channel [join [dict keys $route_names] \n]
    close $channel
    set channel [open $released_list w]
    puts $channel [join [dict keys $released] \n]
    close $channel
    write_db $build/spares_placed.odb
    write_def $build/spares_placed.def
    puts "spares: [llength $tie_names] tie nets to route, and [dict size $released] nets of the start over islands in the gaps"

    # route the tie nets with every other wire held, then finish
    # Nets that the router leaves in violations are routed again one at a
    # time, each with every other wire held, its partner's too. On the 1.5
    # top net8569 and net8572 kept a short on one M6 track beside a supply
    # strap through three calls of the router, with other global routes
    # and routed again alone together.
    file delete $left_list
    run_step route
    splice_nets $build/spares_placed.def $build/spares_ties.def $route_names $build/spares_routed.def
    if {[file exists $left_list]} {
        set channel [open $left_list]
        set left_nets [split [string trim [read $channel]] \n]
        close $channel
        puts "spares: [llength $left_nets] nets left in violations are routed again one at a time: $left_nets"
        foreach name $left_nets {
            set channel [open $left_list w]
            puts $channel $name
            close $channel
            run_step left
            file rename -force $build/spares_routed.def $build/spares_routed_before_$name.def
            splice_nets $build/spares_routed_before_$name.def $build/spares_left.def [dict create $name 1] $build/spares_routed.def
        }
    }
    run_step finish

    # route again, alone, the nets of the start that came back over a limit
    # Routed together with the others around the islands, a long net can
    # wind: at the grade top one 57 um net came back with 44 fF of wire and
    # a slew of 341 ps at its load, over the 320 ps limit, where routed
    # alone with the rest held it took 26 fF and 141 ps. The finish step
    # lists such nets; each round routes them with every other wire held
    # and finishes again.
    for {set round 1} {$round <= 2} {incr round} {
        set channel [open $over_list]
        set over [split [string trim [read $channel]] \n]
        close $channel
        if {$over eq {}} {
            break
        }
        puts "spares: round $round, [llength $over] nets of the start over a slew or capacitance limit are routed again: [lrange $over 0 4]"
        run_step reroute
        file rename -force $build/spares_routed.def $build/spares_routed_$round.def
        set again [dict create]
        foreach name $over {
            dict set again $name 1
        }
        splice_nets $build/spares_routed_$round.def $build/spares_again.def $again $build/spares_routed.def

        # count a net of the start that is routed again here as released
        set channel [open $released_list]
        set released_names [split [string trim [read $channel]] \n]
        close $channel
        foreach name $over {
            if {$name ni $released_names} {
                lappend released_names $name
            }
        }
        set channel [open $released_list w]
        puts $channel [join $released_names \n]
        close $channel
        run_step finish
    }
    exit
}

if {$step eq "route"} {
    route_held $build/spares_placed.def $tie_list $build/spares_ties.def $left_list
    exit
}
if {$step eq "left"} {
    route_held $build/spares_routed.def $left_list $build/spares_left.def
    exit
}
if {$step eq "reroute"} {
    route_held $build/spares_routed.def $over_list $build/spares_again.def
    exit
}
if {$step ne "finish"} {
    error "spares: unknown step $step"
}
set channel [open $released_list]
set released [split [string trim [read $channel]] \n]
close $channel
finish_held spares $build/spares_routed.def $start_def $released 1

# list the nets of the start that the routing here left over a slew or
# capacitance limit
# Settings with recheck_all_nets list every net over a limit, not only
# those released here, with the scan enable and test mode freed from case
# analysis, as sign-off checks them.
set recheck_all [expr {[info exists recheck_all_nets] && $recheck_all_nets}]
if {$recheck_all} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}
set over {}
tee -quiet -variable listing {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $listing \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ($recheck_all || [$net getName] in $released) && [$net getName] ni $over} {
        lappend over [$net getName]
    }
}
set channel [open $over_list w]
puts $channel [join $over \n]
close $channel
puts "spares: [llength $over] nets of the start over a slew or capacitance limit"
if {$recheck_all} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# count the spares
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict incr counts [[$inst getMaster] getName]
    }
}
set total 0
dict for {master count} $counts {
    puts "spares:   $count $master"
    incr total $count
}
puts "spares: $total cells added"

# list the spares for the hand-off
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(r(\d+)c(\d+))_} [$inst getName] -> island row column]} {
        lassign [$inst getLocation] x y
        lappend rows [list $row $column $island [$inst getName] [[$inst getMaster] getName] $x $y]
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel [open $build/spares_list.txt w]
puts $channel "# island instance cell x_um y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 3 $rows]]] {
    lassign $row - - island name master x y
    puts $channel [format "%s %s %s %.3f %.3f" $island $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
