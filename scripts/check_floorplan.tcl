# Floorplan and scan check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set stage place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {[info exists ::env(CHECK_SETTINGS)]} {
    puts "check: settings from $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}

# targets of the specification
set targets {
    ord_port  {utilization 58 top_layer M5}
    sitar_ord {utilization 52 top_layer M7}
}
set utilization_tolerance 4.0
set channel_limit 12.0

set passed 0
set failed 0

# record the outcome of one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check $name: ok ($detail)"
    } else {
        incr failed
        puts "check $name: FAIL ($detail)"
    }
}

# strip the escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# open the placed design
set database $build/$stage.odb
if {![file exists $database]} {
    error "check: database $database not found"
}
read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts [format "check: %s after %s, die %.3f x %.3f um, core %.3f x %.3f um" $level $stage \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# sort the instances
set cells {}
set macros {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] eq "ord_port"} {
            lappend partitions $inst
        } else {
            lappend srams $inst
        }
    } else {
        lappend cells $inst
    }
}

# hold the starting utilization to the target, and report the placed one
# Both count logic cells over the rows that the floorplan recorded.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set target [dict get $targets $level utilization]
set property [odb::dbDoubleProperty_find $block starting_utilization]
set region [odb::dbDoubleProperty_find $block utilization_region]
if {$property eq "NULL" || $region eq "NULL"} {
    verdict utilization 0 "the floorplan recorded no starting utilization or rows"
} else {
    set starting [$property getValue]
    set region_area [$region getValue]
    set placed [expr {100 * $cell_area / $region_area}]
    verdict utilization [expr {abs($starting - $target) <= $utilization_tolerance}] \
        [format "%.1f%% at the start and %.1f%% placed, of %.0f um2 of rows %s, target %d%% within %.0f points at the start" \
            $starting $placed $region_area [expr {$partitions eq {} ? "in the core" : "above the partitions"}] \
            $target $utilization_tolerance]
}

# hold the macros inside the core, apart and on the site grid
set site_width [[lindex [$block getRows] 0] getSpacing]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[plain [$inst getName]] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] ||
        [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
        lappend bad "[plain [$inst getName]] leaves the core"
    }
    if {([$box xMin] - [lindex $core_box 0]) % $site_width != 0} {
        lappend bad "[plain [$inst getName]] is off the site grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad "[plain [$inst getName]] overlaps [plain [$other getName]]"
        }
    }
}
verdict macros [expr {$bad eq {}}] [expr {$bad eq {} ? "[llength $macros] macros fixed in the core" : [join [lrange $bad 0 4] "; "]}]

# keep rows and cells out of each macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
            [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
            lappend bad "row [$row getName] in the halo of [plain [$inst getName]]"
        }
    }
}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
            lappend bad "cell [plain [$inst getName]] in the halo of [plain [$macro getName]]"
        }
    }
}
verdict halos [expr {$bad eq {}}] [expr {$bad eq {} ? "no row or cell within $macro_halo um of a macro" : [join [lrange $bad 0 4] "; "]}]

# find which edge of the die a pin lies on
proc pin_edge {bterm} {
    global die_box
    set box [$bterm getBBox]
    if {[$box xMin] <= [lindex $die_box 0]} {
        return left
    } elseif {[$box xMax] >= [lindex $die_box 2]} {
        return right
    } elseif {[$box yMin] <= [lindex $die_box 1]} {
        return bottom
    } elseif {[$box yMax] >= [lindex $die_box 3]} {
        return top
    }
    return inside
}

# hold each pin to its interface's edge
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain [$bterm getName]]
    set expected ""
    foreach {interface edge from to patterns} $pin_plan {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                set expected $edge
                break
            }
        }
        if {$expected ne ""} {
            break
        }
    }
    if {$expected eq ""} {
        lappend bad "$name belongs to no interface"
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend bad "$name is not placed"
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $expected} {
        lappend bad "$name on $edge, not $expected"
    }
    incr counted
}
verdict pin_sides [expr {$bad eq {}}] [expr {$bad eq {} ? "$counted pins on their interfaces' edges" : "[llength $bad] misplaced: [join [lrange $bad 0 4] {; }]"}]

# hold the top's macros and buses to their places
if {$level eq "sitar_ord"} {
    set bad {}

    # the partitions stand upright on the south edge of the core, in order
    set previous ""
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] {
        set box [$inst getBBox]
        set name [plain [$inst getName]]
        if {[$inst getOrient] ne "R0"} {
            lappend bad "$name is [$inst getOrient]"
        }
        if {[$box yMin] != [lindex $core_box 1]} {
            lappend bad "$name is off the south edge"
        }
        if {$previous ne "" && ([$box xMin] - [[$previous getBBox] xMax]) / $dbu > $channel_limit} {
            lappend bad "the channel before $name is over $channel_limit um"
        }
        set previous $inst

        # its link pins lie under it and its fabric pins above it
        regexp {([0-3])[^0-9]*$} $name -> index
        foreach bterm [$block getBTerms] {
            set pin [plain [$bterm getName]]
            if {[string match "link${index}_*" $pin] || [string match "fab${index}_*" $pin]} {
                set pin_box [$bterm getBBox]
                if {[$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
                    lappend bad "$pin lies outside the span of $name"
                }
            }
        }
    }

    # the SRAMs stand in mirrored pairs with their pins facing each other
    set pairs [dict create]
    foreach inst $srams {
        set name [plain [$inst getName]]
        if {![regexp $sram_queue_pattern $name -> queue] || ![regexp $sram_half_pattern $name -> half]} {
            lappend bad "cannot tell the queue of $name"
            continue
        }
        dict set pairs $queue $half $inst
    }
    dict for {queue pair} $pairs {
        if {[dict size $pair] != 2} {
            lappend bad "queue $queue has [dict size $pair] SRAMs"
            continue
        }
        set west [dict get $pair a]
        set east [dict get $pair b]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend bad "queue $queue stands [$west getOrient] and [$east getOrient], not MY and R0"
        }
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set west_pin [[[$west findITerm rclk] getBBox] xMin]
        set east_pin [[[$east findITerm rclk] getBBox] xMin]
        if {!([$west_box xMax] < [$east_box xMin] && $west_pin > [$west_box xCenter] && $east_pin < [$east_box xCenter])} {
            lappend bad "the pins of queue $queue do not face each other"
        }
        if {[$west_box yMax] != [lindex $core_box 3] || [$east_box yMax] != [lindex $core_box 3]} {
            lappend bad "queue $queue is off the north edge"
        }

        # its scheduler lane's pins lie above the pair
        set lane_x {}
        foreach bterm [$block getBTerms] {
            if {[regexp {^sched_data\[([0-9]+)\]$} [plain [$bterm getName]] -> bit] && $bit / 112 == $queue} {
                lappend lane_x [[$bterm getBBox] xCenter]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$lane_x] / double([llength $lane_x])}]
        if {$mean < [$west_box xMin] || $mean > [$east_box xMax]} {
            lappend bad "lane $queue lies [format %.1f [expr {$mean / $dbu}]] um across, not above its pair"
        }
    }
    verdict macro_placement [expr {$bad eq {}}] [expr {$bad eq {} ? "4 partitions on the south edge, 8 mirrored SRAM pairs under their lanes" : [join [lrange $bad 0 4] "; "]}]
}

# find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return unknown
}

# follow a scan net through buffers and inverters to its scan loads
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[string match *_scan_mux [plain [$inst getName]]] && $pin eq "B1"} {
            lappend loads [list mux $inst]
        } elseif {[string match *_scan_gate [plain [$inst getName]]] && $pin eq "B"} {
            lappend loads [list gate $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend loads [list block $iterm]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $loads
}

# tell whether a net reaches a port through buffers
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[plain [$bterm getName]] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [reaches_port $output $name]} {
                return 1
            }
        }
    }
    return 0
}

# find the flops within a few gates before a data pin
proc flops_before {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            return [list $inst]
        }
        if {[$master isBlock]} {
            return {}
        }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[flops_before $input [expr {$depth - 1}]]
            }
        }
        return $found
    }
    return {}
}

# find a port by its plain name
proc find_port {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[plain [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "check: no port $name"
}

# trace every chain from its scan input to its scan output
set asynchronous {}
foreach inst $cells {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend asynchronous $inst
    }
}
set bad {}
set on_chain [dict create]
set lengths {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [plain [$bterm getName]]]} {
        incr port_count
    }
}
for {set index 0} {$index < $port_count} {incr index} {
    set net [[find_port "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    if {$index >= [llength $scan_chains]} {

        # a partition's chain passes the top in its own wires
        set loads [scan_loads $net]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "block"} {
            lappend bad "scan_in\[$index\] does not reach one partition"
        }
        continue
    }
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            lappend bad "chain $index branches after $length elements"
            break
        }
        lassign [lindex $loads 0] kind inst

        # a handshake flop with an asynchronous clear joins by its scan multiplexer
        if {$kind eq "mux"} {
            set flop ""
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set flop [$iterm getInst]
                }
            }
            if {$flop eq ""} {
                lappend bad "chain $index: the scan multiplexer after $length elements drives no flop"
                break
            }
            set inst $flop
            set kind flop
        }
        if {$kind eq "gate"} {

            # a reset synchronizer joins by its scan gate into the first flop
            set first ""
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set first [$iterm getInst]
                }
            }
            set second ""
            foreach candidate $asynchronous {
                if {[lsearch -exact [flops_before [$candidate findITerm D] 4] $first] >= 0} {
                    set second $candidate
                }
            }
            if {$first eq "" || $second eq ""} {
                lappend bad "chain $index: the reset synchronizer after $length elements is incomplete"
                break
            }
            foreach flop [list $first $second] {
                dict incr on_chain $flop
                lappend domains [clock_root [$flop findITerm CLK]]
                incr length
            }
            set last $second
        } else {
            dict incr on_chain $inst
            lappend domains [clock_root [$inst findITerm CLK]]
            incr length
            set last $inst
        }
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend bad "chain $index stops at [plain [$last getName]]"
            break
        }
    }
    lappend lengths $length
    set domains [lsort -unique $domains]
    if {$domains ne [list [lindex $scan_chains $index]]} {
        lappend bad "chain $index runs on {$domains}, not [lindex $scan_chains $index]"
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$index\]"]} {
        lappend bad "chain $index does not reach scan_out\[$index\]"
    }
    if {$last ne ""} {
        foreach source [flops_before [$last findITerm D] 3] {
            if {[clock_root [$source findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
                lappend bad "chain $index ends on the synchronizer stage [plain [$last getName]]"
                break
            }
        }
    }
}
foreach inst $cells {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        if {![dict exists $on_chain $inst]} {
            lappend bad "flop [plain [$inst getName]] is on no chain"
        } elseif {[dict get $on_chain $inst] > 1} {
            lappend bad "flop [plain [$inst getName]] is on [dict get $on_chain $inst] chains"
        }
    }
}
verdict scan_chains [expr {$bad eq {}}] [expr {$bad eq {} ? "[dict size $on_chain] flops on [llength $lengths] chains of {$lengths}, each in one domain" : "[llength $bad] faults: [join [lrange $bad 0 4] {; }]"}]

# hold the routing layers to the specification's
set limits_file $root/signoff/$design.limits.toml
if {![file exists $limits_file]} {
    error "check: limits $limits_file not found"
}
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(M[0-9]+)"} $limits -> limit_layer]} {
    error "check: no top_layer in $limits_file"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bad {}
if {$max_routing_layer ne $limit_layer || $limit_layer ne [dict get $targets $level top_layer]} {
    lappend bad "the flow routes to $max_routing_layer, the limits say $limit_layer"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend bad "pin [plain [$bterm getName]] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend bad "supply wire on [$layer getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {$bad eq {}}] [expr {$bad eq {} ? "pins and grid within $max_routing_layer, as the limits say" : [join [lrange [lsort -unique $bad] 0 4] "; "]}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
