# Offset group analysis

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set stage cts
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set out_dir $build/reports
if {[info exists ::env(ANALYSIS_OUT)]} {
    set out_dir $::env(ANALYSIS_OUT)
}
file mkdir $out_dir
set report_file $out_dir/offset_analysis_$stage.rpt
set started [clock seconds]

# report a step with the seconds since the start
proc progress {text} {
    global started
    puts [format "offset analysis: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}

# open the stage with its tree at both corners
foreach corner {slow fast} {
    set view $partition_views/ord_port_$corner.insertion
    if {![file exists $view]} {
        error "offset analysis: partition view $view not found"
    }
}
set ::clock_tree_built 1
progress "reading $level after $stage from $build"
load_stage $stage {slow fast}
set_propagated_clock [all_clocks]
source $flow_dir/$level/clock.tcl
foreach name {sram_offset scoreboard_offset offset_limit port_groups port_group_limit} {
    if {![info exists $name]} {
        error "offset analysis: the clock plan of $level sets no $name"
    }
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# time the wires
# A routed stage is timed from its own extraction. Without that SPEF its
# figures would rest on estimates, so the analysis stops.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $build/$stage.spef
    if {![file exists $spef]} {
        error "offset analysis: $stage is routed but $spef was not written"
    }
    progress "reading parasitics from $spef"
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
progress "wires $parasitics"

# strip the escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# find the members of each group
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set sram_clock_pins [get_pins -of_objects $srams -filter "lib_pin_name =~ *clk"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name !~ *clk"]
if {[llength $srams] != 16 || [llength $sram_clock_pins] != 32} {
    error "offset analysis: found [llength $sram_clock_pins] SRAM clock pins on [llength $srams] macros, not 32 on 16"
}
set board [get_cells -quiet {u_scoreboard.count* u_scoreboard.departed*}]
set board_clock_pins [get_pins -quiet -of_objects $board -filter "is_register_clock"]
set board_inputs [get_pins -quiet -of_objects $board -filter "direction == input && !is_register_clock"]
if {[llength $board_clock_pins] == 0 || [llength $board_clock_pins] != [llength $board]} {
    error "offset analysis: [llength $board] scoreboard count and departed-token cells with [llength $board_clock_pins] clock pins"
}
set partition_pins [get_pins -quiet u_port*/core_clk]
if {[llength $partition_pins] != 4} {
    error "offset analysis: found [llength $partition_pins] partition clock pins, not 4"
}
progress "[llength $sram_clock_pins] SRAM clock pins, [llength $sram_inputs] SRAM inputs, [llength $board] scoreboard registers"

# refuse a stage without a tree
# Before the tree is built every sink hangs on the clock port's own net.
set source_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend source_nets [get_full_name [get_nets -of_objects $source]]
    }
}
foreach {group pins} [list sram $sram_clock_pins scoreboard $board_clock_pins partition $partition_pins] {
    foreach pin $pins {
        if {[get_full_name [get_nets -of_objects $pin]] in $source_nets} {
            error "offset analysis: [get_full_name $pin] of the $group group hangs on a clock port, so $stage has no clock tree"
        }
    }
}

# worst slack and failing endpoints of a set of paths at a corner
proc side_slack {corner delay args} {
    set worst [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $worst] == 0} {
        error "offset analysis: no $delay path at $corner for $args"
    }
    set slack {}
    foreach path $worst {
        set path_slack [get_property $path slack]
        if {![string is double -strict $path_slack]} {
            error "offset analysis: unreadable slack '$path_slack' for $args"
        }
        if {$slack eq {} || $path_slack < $slack} {
            set slack $path_slack
            set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    set failing {}
    if {$slack < 0} {
        foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {[get_property $path slack] < 0} {
                dict set failing [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
    return [list $slack [dict size $failing] $ends]
}

# measure the slack on both sides of the offset groups
set sides [list \
    sram in -to $sram_inputs \
    sram out -from $sram_clock_pins \
    scoreboard in -to $board_inputs \
    scoreboard out -from $board_clock_pins]
set slack_rows {}
foreach {group side option pins} $sides {
    progress "slack $side of the $group group"
    lassign [side_slack slow max $option $pins] setup setup_failing setup_path
    lassign [side_slack fast min $option $pins] hold hold_failing hold_path
    lappend slack_rows [list $group $side $setup $setup_failing $setup_path $hold $hold_failing $hold_path]
}

# hold cells behind a set of input pins
# Hold repair names every cell it inserts holdN, the delay cells among
# them. The walk goes back through every buffer in front of each pin, so a
# hold cell behind another buffer counts too.
proc is_hold_cell {cell} {
    return [expr {[regexp {^hold[0-9]+$} [plain [get_full_name $cell]]] || [string match HB* [get_property $cell ref_name]]}]
}
proc cell_area {cell} {
    global block dbu
    set master [[$block findInst [plain [get_full_name $cell]]] getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
proc hold_cells_behind {pins} {
    set found [dict create]
    set seen [dict create]
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne {} && ![dict exists $seen [get_full_name $net]]} {
            dict set seen [get_full_name $net] 1
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![get_property $cell is_buffer]} break
            if {[is_hold_cell $cell]} {
                dict set found [get_full_name $cell] [list [get_property $cell ref_name] [cell_area $cell]]
            }
            set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    return $found
}
proc hold_summary {cells} {
    set area 0.0
    set delay_cells 0
    dict for {name entry} $cells {
        lassign $entry master cell_area
        set area [expr {$area + $cell_area}]
        if {[string match HB* $master]} {
            incr delay_cells
        }
    }
    return [list [dict size $cells] $delay_cells $area]
}
set hold_rows {}
foreach {group pins} [list "SRAM inputs" $sram_inputs "scoreboard inputs" $board_inputs] {
    progress "hold cells on the $group"
    lappend hold_rows [list $group {*}[hold_summary [hold_cells_behind $pins]]]
}
set all_hold [dict create]
set cell_area_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area_total [expr {$cell_area_total + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
        dict set all_hold [$inst getName] [list [$master getName] $area]
    }
}
lappend hold_rows [list "whole top" {*}[hold_summary $all_hold]]

# clock arrival at a pin in ps, midway between early and late, at a corner
proc clock_arrival {pin corner} {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq {}} {
        error "offset analysis: no clock reaches [get_full_name $pin]"
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set pattern "^\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) "
    if {[regexp -all -line $pattern $text] != 1 || ![regexp -line $pattern $text -> early late]} {
        error "offset analysis: unparsed arrival at [get_full_name $pin] at $corner: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# mean, least and most of a list
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# register clock pins on the paths of some ports
proc port_register_pins {patterns} {
    set pins {}
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    if {$inputs ne {}} {
        foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
            if {![get_property $endpoint is_port]} {
                lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
            }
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
    set kept [dict create]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "ord_port"} continue
        dict set kept [get_full_name $pin] $pin
    }
    if {[dict size $kept] == 0} {
        error "offset analysis: no registers on the paths of $patterns"
    }
    return [dict values $kept]
}

# planned partition offset at a corner, the partition's own insertion ahead
proc partition_plan {corner} {
    global partition_views
    set file $partition_views/ord_port_$corner.insertion
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^core_clk (\S+)$} $text -> time] || ![string is double -strict $time]} {
        error "offset analysis: no core_clk insertion in $file"
    }
    return [expr {-round($time)}]
}

# list the register groups with their clock and plan
set excluded [dict create]
foreach pin [concat $sram_clock_pins $board_clock_pins $partition_pins] {
    dict set excluded [get_full_name $pin] 1
}
set groups {}
lappend groups [list sram core_clk $sram_clock_pins [list $sram_offset $sram_offset]]
lappend groups [list scoreboard core_clk $board_clock_pins [list $scoreboard_offset $scoreboard_offset]]
set partition_plans [list [partition_plan slow] [partition_plan fast]]
foreach pin $partition_pins {
    lappend groups [list [lindex [split [get_full_name $pin] /] 0] core_clk [list $pin] $partition_plans]
}
foreach {group clock patterns} $port_groups {
    set pins {}
    foreach pin [port_register_pins $patterns] {
        if {![dict exists $excluded [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    lappend groups [list "$group ports" $clock $pins {0 0}]
}

# measure the offsets against the mean of each clock's other registers
set offset_rows {}
foreach corner {slow fast} {
    progress "clock arrival at $corner"
    set reference [dict create]
    foreach clock [lsort -unique [lmap entry $groups {lindex $entry 1}]] {
        set times {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $excluded [get_full_name $pin]] || [get_property $cell is_macro]
                    || [get_property $cell ref_name] eq "ord_port"} continue
            lappend times [clock_arrival $pin $corner]
        }
        if {$times eq {}} {
            error "offset analysis: $clock clocks no register of the top's own"
        }
        dict set reference $clock [list [lindex [spread $times] 0] [llength $times]]
    }
    foreach entry $groups {
        lassign $entry group clock pins plans
        lassign [dict get $reference $clock] mean_reference count
        set plan [lindex $plans [expr {$corner eq "slow" ? 0 : 1}]]
        set offsets [lmap pin $pins {expr {[clock_arrival $pin $corner] - $mean_reference}}]
        lassign [spread $offsets] mean least most
        set note {}
        if {$corner eq "slow" && [string match "* ports" $group]} {
            if {$most - $mean > $port_group_limit || $mean - $least > $port_group_limit} {
                set note "spread beyond +-$port_group_limit"
            }
        } elseif {$corner eq "slow" && abs($mean - $plan) > $offset_limit} {
            set note "mean beyond +-$offset_limit of plan"
        } elseif {$corner eq "slow" && max(abs($least - $plan), abs($most - $plan)) > $offset_limit} {
            set note "members beyond +-$offset_limit of plan"
        }
        lappend offset_rows [list $corner $group [llength $pins] $plan $mean $least $most $mean_reference $note]
    }
}

# write the report
set lines {}
lappend lines "offset analysis of $level after $stage"
lappend lines "database $build/$stage.odb, partition views $partition_views, wires $parasitics"
lappend lines [format "constraints %s, core_clk period %.1f ps" $sdc_file [get_property [get_clocks core_clk] period]]
lappend lines [format "planned offsets: SRAM clocks %+d ps, scoreboard %+d ps" $sram_offset $scoreboard_offset]
lappend lines ""
lappend lines "slack in ps: setup at slow, hold at fast, with the failing endpoints of each"
lappend lines [format "%-11s %-4s %9s %8s %9s %8s" group side setup failing hold failing]
foreach row $slack_rows {
    lassign $row group side setup setup_failing setup_path hold hold_failing hold_path
    lappend lines [format "%-11s %-4s %9.1f %8d %9.1f %8d" $group $side $setup $setup_failing $hold $hold_failing]
}
lappend lines ""
lappend lines "worst paths"
foreach row $slack_rows {
    lassign $row group side setup setup_failing setup_path hold hold_failing hold_path
    lappend lines [format "%-11s %-4s setup %s" $group $side $setup_path]
    lappend lines [format "%-11s %-4s hold  %s" $group $side $hold_path]
}
lappend lines ""
lappend lines "hold cells"
lappend lines [format "%-18s %6s %12s %10s" group cells "delay cells" "area um2"]
foreach row $hold_rows {
    lassign $row group count delay_cells area
    lappend lines [format "%-18s %6d %12d %10.2f" $group $count $delay_cells $area]
}
lappend lines [format "hold cells take %.2f%% of %.1f um2 of standard cells" \
    [expr {100.0 * [lindex $hold_rows end 3] / $cell_area_total}] $cell_area_total]
lappend lines ""
lappend lines "register group offsets in ps against the mean of the clock's other registers of the top"
lappend lines [format "%-6s %-16s %5s %8s %8s %8s %8s %10s  %s" corner group pins planned mean least most reference note]
foreach row $offset_rows {
    lassign $row corner group count plan mean least most mean_reference note
    lappend lines [format "%-6s %-16s %5d %+8d %+8.1f %+8.1f %+8.1f %10.1f  %s" $corner $group $count $plan $mean $least $most \
        $mean_reference $note]
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
progress "report in $report_file"
