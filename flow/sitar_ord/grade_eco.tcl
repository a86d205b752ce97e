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

# swap the data paths of the scheduler outputs to SLVT
# Flat timing counts these output budgets from the mean clock arrival over
# the partitions' registers as well as the top's. On the routed grade top
# that put the worst of them, from u_queue3's sched_data[90] register to
# the output sched_data[426], 12.6 ps below the top's own timing (-1.6 ps
# flat against +11.0 ps at sign-off), past the margin of the swaps above.
# The data paths to these outputs within that margin plus 15 ps go to
# SLVT. Their hold budget is 0 ps behind the launch clock's insertion, so
# the swaps cost no hold.
set output_margin [expr {$eco_setup_margin + 15}]
set output_cells {}
foreach path_end [find_timing_paths -to [get_ports {sched_req[*] sched_valid[*] sched_data[*] sched_src[*] sched_perr[*]}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $output_margin] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
            lappend output_cells [get_full_name $cell]
        }
    }
}
set output_cells [lsort -unique $output_cells]
foreach name $output_cells {
    set faster [regsub {_75t_(R|L)$} [get_property [get_cells $name] ref_name] _75t_SL]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
}
puts [format "eco: %d cells of the scheduler outputs within %.0f ps in SLVT, setup worst slack %.1f ps" \
    [llength $output_cells] $output_margin [worst_slack -max]]

# trim the clock of the scheduler and offset groups on the routed wires
# The routed wires moved single leaves of these groups up to 24 ps from
# where the tree stage, timing on estimated wires, had put them. Each such
# leaf's buffer goes one threshold faster or slower: within 20 ps of their
# own mean for the scheduler's port registers, and then within 15 ps of
# the plan for each register of the offset groups, by the measure of the
# targets check. The scheduler's registers count in the mean that the
# offsets refer to, so they are trimmed first.
source $flow_dir/$level/clock.tcl
source $flow_dir/eco/clock_trim.tcl
set scheduler_pins {}
foreach endpoint [get_fanout -from [get_ports sched_gnt*] -endpoints_only -flat] {
    if {![get_property $endpoint is_port]} {
        lappend scheduler_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
    }
}
foreach startpoint [get_fanin -to [get_ports {sched_req* sched_valid* sched_data* sched_src* sched_perr*}] -startpoints_only -flat] {
    if {![get_property $startpoint is_port] && [get_property $startpoint is_register_clock]} {
        lappend scheduler_pins $startpoint
    }
}
set scheduler_pins [get_pins [lsort -unique [lmap pin $scheduler_pins {get_full_name $pin}]]]
set grouped [lmap pin [concat $sram_clock_pins $scoreboard_clock_pins] {get_full_name $pin}]
trim_group scheduler $scheduler_pins {} 20 $grouped
trim_group sram $sram_clock_pins $sram_offset 15 $grouped
trim_group scoreboard $scoreboard_clock_pins $scoreboard_offset 15 $grouped
trim_report sram $sram_clock_pins $sram_offset $grouped
trim_report scoreboard $scoreboard_clock_pins $scoreboard_offset $grouped
puts [format "eco: clock trims done, setup worst slack %.1f ps" [worst_slack -max]]

# swap thresholds again on the trimmed tree
# A trim moves a leaf by up to 15 ps after the swaps above. On the 1.5 top
# the SRAM group's trims left the read of u_queue5's SRAM B into the
# scoreboard 4.2 ps short, from +16.1 ps before them.
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $eco_setup_margin
puts [format "eco: setup worst slack %.1f ps after the swaps on the trimmed tree" [worst_slack -max]]

# swap to SLVT the drivers of nets within a fifth of the slew limit
# Sign-off checks slew with the scan enable and test mode free, where the
# flow's repairs after placement see their nets as constant. On the 1.5
# top an INVx1 of scan_en drove six loads over 100 um at 370 ps, and a
# BUFx3 drove 44 fF of winding wire at 405 ps, against 320 ps. A swap keeps
# the routing; a net still over its limit is routed again by the spare
# stage.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set slew_drivers {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 256} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {}} {
        lappend slew_drivers {*}[lmap driver [get_pins -quiet -of_objects $net -filter "direction==output"] {get_full_name $driver}]
    }
}
set swapped 0
foreach name [lsort -unique $slew_drivers] {
    set cell [get_cells -of_objects [get_pins $name]]
    set faster [regsub {_75t_(R|L)$} [get_property $cell ref_name] _75t_SL]
    if {$faster ne [get_property $cell ref_name]} {
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        incr swapped
    }
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts [format "eco: %d drivers of nets over 256 ps of slew in SLVT, setup worst slack %.1f ps" $swapped [worst_slack -max]]
