# Targets outside sign-off

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set require_tree [expr {[info exists ::env(REQUIRE_TREE)] && $::env(REQUIRE_TREE) eq "1"}]

# targets of the specification, times in ps
set targets {
    ord_port  {utilization 58 insertion 350}
    sitar_ord {utilization 52 insertion 600}
}
set utilization_tolerance 4.0
set skew_limit 80.0
set slvt_limit 25.0
set hold_limit 10.0
set port_group_limit 25.0
set offset_limit 20.0
set offset_plan {sram -80 scoreboard 40}
set scoreboard_registers {u_scoreboard.count* u_scoreboard.departed*}

# take the offsets that a build gave the clock plan
foreach {name group} {SRAM_OFFSET sram SCOREBOARD_OFFSET scoreboard} {
    if {[info exists ::env($name)]} {
        dict set offset_plan $group $::env($name)
        puts "targets: $group offset planned at $::env($name) ps by $name"
    }
}

set passed 0
set failed 0
set unmeasured 0

# record the outcome of one target
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "target $name: ok ($detail)"
    } else {
        incr failed
        puts "target $name: FAIL ($detail)"
    }
}

# record a target that this stage cannot measure
proc not_measured {name reason} {
    global unmeasured
    incr unmeasured
    puts "target $name: not measured ($reason)"
}

# strip the escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# open the stage
load_stage $stage
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "targets: $level after $stage"
puts [format "targets: constraints from %s, core_clk period %.1f ps" $sdc_file [get_property [get_clocks core_clk] period]]

# apply an edit of the test cases
if {[info exists ::env(TARGET_EDIT)] && $::env(TARGET_EDIT) ne ""} {
    puts "targets: edit from $::env(TARGET_EDIT)"
    source $::env(TARGET_EDIT)
}

# sort the instances
# Taps, fillers and decaps carry no logic and count in no share below.
set cells {}
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ord_port"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}
if {$cells eq {}} {
    error "targets: $level after $stage holds no cells"
}
proc master_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# utilization of the partition core or of the top band
# Logic cells count over the rows that the floorplan recorded: the whole
# core of the partition, the band above the partitions at the top. Taps,
# fillers and decaps do not.
set property [odb::dbDoubleProperty_find $block starting_utilization]
set rows [odb::dbDoubleProperty_find $block utilization_region]
if {$property eq "NULL" || $rows eq "NULL"} {
    error "targets: the floorplan of $level recorded no starting utilization or rows"
}
set region [$rows getValue]
set used 0.0
foreach inst $cells {
    set used [expr {$used + [master_area $inst]}]
}
set target [dict get $targets $level utilization]
set starting [$property getValue]
verdict utilization [expr {abs($starting - $target) <= $utilization_tolerance}] \
    [format "%.1f%% at the start, %.1f%% after %s, of %.0f um2 %s; %d%% planned at the start" \
        $starting [expr {100 * $used / $region}] $stage $region \
        [expr {$partitions eq {} ? "of core" : "of rows above the partitions"}] $target]

# SLVT share of the cells
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
verdict slvt [expr {$share <= $slvt_limit}] \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt [llength $cells] $share $slvt_limit]

# hold buffer share of the cell area
# Hold repair names each buffer it inserts holdN, and the tree's and the
# flow's own delay buffers are named otherwise, so the name alone tells a
# hold buffer.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst $cells {
    set area [master_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [plain [$inst getName]]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$share < $hold_limit}] \
    [format "%d buffers, %.1f of %.1f um2 of cells, %.2f%%, under %.0f%%" $hold_count $hold_area $cell_area $share $hold_limit]

# find the clocks that have a tree
# A clock has a tree once its port drives a buffer or an inverter.
set tree_clocks {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    set buffered 0
    foreach source $sources {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[regexp {^(BUF|INV|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
    }
    if {$buffered} {
        lappend tree_clocks [get_name $clock]
    }
}
puts "targets: clocks with a tree: [expr {$tree_clocks eq {} ? "none" : $tree_clocks}]"

# time the clock network
# A routed layout is timed with the stage's own parasitics, or extracted
# here when the stage wrote none. Any other is estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set_propagated_clock [all_clocks]
if {$routed && [file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    puts "targets: clock arrival at the slow corner from $build/$stage.spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "targets: clock arrival at the slow corner from extracted parasitics"
} else {
    estimate_parasitics -placement
    puts "targets: clock arrival at the slow corner from placement estimates"
}

# clock arrival at a clock pin, late and rising, in ps
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        error "targets: no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# mean, least and most of a list
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# find the planned offset groups
set offset_pins [dict create]
if {$srams ne {}} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "lib_pin_name =~ *clk"]
    dict set offset_pins sram $pins
    set pins {}
    foreach pattern $scoreboard_registers {
        lappend pins {*}[get_pins -quiet $pattern/CLK]
    }
    if {$pins eq {}} {
        error "targets: no scoreboard registers match $scoreboard_registers"
    }
    dict set offset_pins scoreboard $pins
}
set planned {}
dict for {group pins} $offset_pins {
    lappend planned {*}[lmap pin $pins {get_full_name $pin}]
}

# skew and insertion delay of each clock, planned groups aside
# Skew is the spread of arrival over the clock's registers. The timing
# model of a partition counts as a register to the timer, but its pins are
# left out here.
set insertion_limit [dict get $targets $level insertion]
set reference [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ni $tree_clocks} {
        not_measured skew_$name "no clock tree"
        not_measured insertion_$name "no clock tree"
        continue
    }
    set times {}
    set ordinary {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] in $planned || [get_property [get_cells -of_objects $pin] ref_name] eq "ord_port"} {
            continue
        }
        set time [arrival $pin]
        lappend times $time
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend ordinary $time
        }
    }
    if {$times eq {}} {
        puts "targets: $name clocks no register of $level itself"
        continue
    }
    lassign [spread $times] mean least most
    if {$ordinary ne {}} {
        dict set reference $name [lindex [spread $ordinary] 0]
    }
    verdict skew_$name [expr {$most - $least <= $skew_limit}] \
        [format "%.1f ps over %d registers, %.1f to %.1f ps, at most %.0f" [expr {$most - $least}] [llength $times] \
            $least $most $skew_limit]
    verdict insertion_$name [expr {$most <= $insertion_limit}] \
        [format "%.1f ps at most, %.1f on average, at most %d" $most $mean $insertion_limit]
}

# report where the partitions' clocks arrive
# Their registers are timed flat, across the hierarchy, by the flat timing.
foreach inst $partitions {
    foreach pin [get_pins -of_objects [get_cells [plain [$inst getName]]] -filter "direction == input"] {
        set clocks [get_property $pin clocks]
        if {$clocks eq {} || [get_name [lindex $clocks 0]] ni $tree_clocks} {
            continue
        }
        puts [format "targets: %s arrives at %s at %.1f ps" [get_name [lindex $clocks 0]] [get_full_name $pin] [arrival $pin]]
    }
}

# port registers of each interface, held within 25 ps of their own mean
# The interfaces are those of the pin plan. A group holds the registers of
# one clock on paths from and to the interface's ports, scan, test, clock
# and reset ports aside.
set skipped {scan_* test_mode}
foreach clock [all_clocks] {
    lappend skipped {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach {name side from to patterns} $pin_plan {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
        set port_name [get_full_name $port]
        set skip [regexp {_rst_?n$|rst[0-9]*_n$} $port_name]
        foreach pattern $skipped {
            if {[string match $pattern $port_name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend ports $port
        }
    }
    if {$ports eq {}} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } elseif {[get_property $port direction] eq "output"} {
            lappend outputs $port
        }
    }
    set clock_pins {}
    if {$inputs ne {}} {
        foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
            if {![get_property $endpoint is_port]} {
                lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
            }
        }
    }
    if {$outputs ne {}} {
        foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
            if {![get_property $startpoint is_port] && [get_property $startpoint is_register_clock]} {
                lappend clock_pins $startpoint
            }
        }
    }
    set members [dict create]
    foreach pin $clock_pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "ord_port" || [get_full_name $pin] in $planned} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict set members [get_name $clock] [get_full_name $pin] $pin
        }
    }
    dict for {clock group} $members {
        if {$clock ni $tree_clocks} {
            not_measured port_group_${name}_$clock "no clock tree"
            continue
        }
        set times [lmap pin [dict values $group] {arrival $pin}]
        lassign [spread $times] mean least most
        verdict port_group_${name}_$clock [expr {$most - $mean <= $port_group_limit && $mean - $least <= $port_group_limit}] \
            [format "%d registers, mean %.1f ps, %+.1f to %+.1f ps, within +-%.0f" [llength $times] $mean \
                [expr {$least - $mean}] [expr {$most - $mean}] $port_group_limit]
    }
}

# achieved planned offsets against the other core_clk registers
dict for {group pins} $offset_pins {
    set plan [dict get $offset_plan $group]
    if {"core_clk" ni $tree_clocks} {
        not_measured offset_$group "no clock tree"
        continue
    }
    set times [lmap pin $pins {expr {[arrival $pin] - [dict get $reference core_clk]}}]
    lassign [spread $times] mean least most
    set worst [expr {max(abs($least - $plan), abs($most - $plan))}]
    verdict offset_$group [expr {$worst <= $offset_limit}] \
        [format "%d clock pins at %+.1f ps on average, %+.1f to %+.1f, planned %+d within %.0f, against %.1f ps" \
            [llength $pins] $mean $least $most $plan $offset_limit [dict get $reference core_clk]]
}

# sum up
puts "$passed passed, $failed failed, $unmeasured not measured"
if {$failed > 0 || ($require_tree && $unmeasured > 0)} {
    exit 1
}
