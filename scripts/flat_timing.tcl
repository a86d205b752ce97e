# Flat timing across the hierarchy

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {MODE CORNER TOP_VIEWS PARTITION_VIEWS_FLAT OUT} {
    if {![info exists ::env($name)]} {
        error "flat timing: the environment variable $name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
    error "flat timing: no mode $mode, only func and shift"
}
if {$corner ni {slow typical fast}} {
    error "flat timing: no corner $corner, only slow, typical and fast"
}
set require_tree [expr {[info exists ::env(REQUIRE_TREE)] && $::env(REQUIRE_TREE) eq "1"}]
set top_views $::env(TOP_VIEWS)
set partition_views $::env(PARTITION_VIEWS_FLAT)
set out $::env(OUT)
file mkdir $out

# targets of the specification, in ps, for the whole hierarchy
set skew_limit 100.0
set insertion_limit 600.0
set partition_instances {u_port0 u_port1 u_port2 u_port3}
set scoreboard_registers {u_scoreboard.count* u_scoreboard.departed*}

# read what each level's views say of themselves
proc read_views {folder} {
    set file $folder/views.txt
    if {![file exists $file]} {
        error "flat timing: $file not found; write the level's views first"
    }
    set views [dict create]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
            error "flat timing: cannot read '$line' in $file"
        }
        dict set views $key $value
    }
    close $channel
    return $views
}
set top [read_views $top_views]
set partition [read_views $partition_views]
foreach {folder views} [list $top_views $top $partition_views $partition] {
    if {![dict exists $views unloaded_wires]} {
        error "flat timing: $folder/views.txt has no count of unloaded nets with wires; write the level's views again"
    }
}
set tree [expr {[dict get $top tree] && [dict get $partition tree]}]
puts [format "flat timing: %s mode, %s corner, top after %s with %s parasitics, ord_port after %s with %s parasitics, clocks %s" \
    $mode $corner [dict get $top stage] [dict get $top parasitics] [dict get $partition stage] [dict get $partition parasitics] \
    [expr {$tree ? "propagated through their trees" : "ideal, since a level has no clock tree yet"}]]
if {"estimated" in [list [dict get $top parasitics] [dict get $partition parasitics]]} {
    puts "flat timing: the parasitics are estimated from placement, because a level is not routed yet"
}

# read the libraries of the corner
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach tag $vt_tags {
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]
    foreach library [lsort [lsearch -all -inline -not $libraries *_250407.*]] {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# link both netlists into one design
read_verilog $partition_views/ord_port.v
read_verilog $top_views/sitar_ord.v
link_design sitar_ord

# find the nets that cross a partition pin
# Each level's SPEF holds its own part of such a net, and the timer joins
# the two at the pin. A file that lacks a net leaves it as it was, so a
# missing part shows only as a wire capacitance that does not grow when
# its level is read.
set boundary {}
foreach instance $partition_instances {
    if {[get_cells -quiet $instance] eq {}} {
        error "flat timing: sitar_ord has no partition instance $instance"
    }
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set outer [get_nets -quiet -of_objects $pin]
        set inner [get_nets -quiet $instance/[get_property $pin name]]
        if {$outer eq {} || $inner eq {} || [get_pins -quiet -of_objects $inner] eq {}} {
            continue
        }
        if {[llength [get_pins -of_objects $outer]] + [llength [get_ports -quiet -of_objects $outer]] < 2} {
            continue
        }
        lappend boundary [list $instance [get_full_name $pin] [get_full_name $outer]]
    }
}

# read the parasitics of each level, the partition's once per instance
# A test case may give one instance a SPEF of its own.
set instance_spef {}
if {[info exists ::env(FLAT_INSTANCE_SPEF)] && $::env(FLAT_INSTANCE_SPEF) ne ""} {
    set instance_spef $::env(FLAT_INSTANCE_SPEF)
}
proc wire_capacitances {items} {
    lmap item $items {get_property [get_nets [lindex $item 2]] wire_capacitance}
}
set missing {}
set before [wire_capacitances $boundary]
read_spef [dict get $top spef]
foreach item $boundary capacitance $before after [wire_capacitances $boundary] {
    if {$after <= $capacitance} {
        dict lappend missing [lindex $item 1] sitar_ord
    }
}
foreach instance $partition_instances {
    set spef [dict get $partition spef]
    if {[dict exists $instance_spef $instance]} {
        set spef [dict get $instance_spef $instance]
        puts "flat timing: $instance has the parasitics of $spef"
    }
    set items [lsearch -all -inline -index 0 $boundary $instance]
    set before [wire_capacitances $items]
    read_spef -path $instance $spef
    foreach item $items capacitance $before after [wire_capacitances $items] {
        if {$after <= $capacitance} {
            dict lappend missing [lindex $item 1] $instance
        }
    }
}
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat timing: cannot read the count of drivers without parasitics"
}
puts "flat timing: $unannotated drivers have no parasitics and are timed with pin loads alone"

# collect every driver that lacks parasitics on all or part of its net
set lacking {}
set kind {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated} $line]} {
        set kind "no parasitics"
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
        set kind "parasitics on part of its net only"
    } elseif {$line ne {} && $kind ne {}} {
        dict lappend lacking $line $kind
    }
}

# name the driver of a net that crosses a partition pin
proc boundary_driver {pin net} {
    if {[get_property [get_pins $pin] direction] eq "output"} {
        set net [get_nets $pin]
    } else {
        set net [get_nets $net]
    }
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $candidate is_hierarchical]} {
            return [get_full_name $candidate]
        }
        if {[get_full_name $candidate] ne $pin} {
            return [boundary_driver [get_full_name $candidate] [get_full_name $net]]
        }
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$ports ne {}} {
        return [get_full_name [lindex $ports 0]]
    }
    return $pin
}
dict for {pin levels} $missing {
    set net [lindex [lsearch -inline -index 1 $boundary $pin] 2]
    dict lappend lacking [boundary_driver $pin $net] "no parasitics of [join $levels { or }] at $pin"
}

# read the top's constraints of the mode, on the tree where there is one
# Before the tree the planned offsets stand as ideal latencies, as in
# the flow. A speed grade's settings name its own functional constraints.
if {$mode ne "func" || ![info exists ::env(GRADE_SETTINGS)] || $::env(GRADE_SETTINGS) eq ""} {
    set sdc_file $root/constraints/sitar_ord_$mode.sdc
}
if {$tree} {
    set ::clock_tree_built 1
}
read_constraints
puts [format "flat timing: constraints from %s, core_clk period %.1f ps" $sdc_file [get_property [get_clocks core_clk] period]]
if {$tree} {
    set_propagated_clock [all_clocks]
} else {
    source $flow_dir/sitar_ord/clock.tcl
}

# bound the partitions' own crossings
# The top's constraints see each partition through its timing model, which
# already holds them. Flat, they are given again for each link clock, with
# the values that the partition's constraints give in both modes.
foreach instance $partition_instances {
    set link_clock [get_clocks lclk[string index $instance end]]
    set_max_delay 800 -ignore_clock_latency -from $link_clock -to [get_clocks core_clk]
    set_false_path -hold -from $link_clock -to [get_clocks core_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $link_clock
    set_false_path -hold -from [get_clocks core_clk] -to $link_clock
}

# A settings file of the test cases may change the design's timing here.
if {[info exists ::env(FLAT_SETTINGS)] && $::env(FLAT_SETTINGS) ne ""} {
    puts "flat timing: settings from $::env(FLAT_SETTINGS)"
    source $::env(FLAT_SETTINGS)
}

set passed 0
set failed 0

# record the outcome of one check
proc verdict {name ok detail} {
    global passed failed mode corner
    if {$ok} {
        incr passed
        puts "flat $mode $corner $name: ok ($detail)"
    } else {
        incr failed
        puts "flat $mode $corner $name: FAIL ($detail)"
    }
}

# count the loads of a driver's net on both sides of a partition pin
proc load_count {driver} {
    set count 0
    set queue [list [get_nets -quiet -of_objects $driver]]
    set seen {}
    while {$queue ne {}} {
        set queue [lassign $queue net]
        if {$net eq {} || [get_full_name $net] in $seen} {
            continue
        }
        lappend seen [get_full_name $net]
        incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                lappend queue [get_nets -quiet [get_full_name $pin]]
            } elseif {[get_property $pin direction] ne "output"} {
                incr count
            }
        }
        set edge [get_pins -quiet [get_full_name $net]]
        if {$edge ne {} && [get_property $edge is_hierarchical]} {
            lappend queue [get_nets -quiet -of_objects $edge]
        }
    }
    return $count
}

# a count with its noun
proc counted {count noun} {
    return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

# judge the drivers that lack parasitics
# A net without a load gets no wire from the router, so pin loads alone
# (none) time its driver exactly. The views of the driver's level confirm
# that no net of that level has a wire without a load. Every other driver
# that a timed path passes, or that clocks registers, fails.
set listing $out/parasitics_${mode}_$corner.txt
set classes {}
set failing {}
set channel [open $listing w]
puts $channel [format "%-48s %-9s %-8s %9s  %s" driver class paths loads reasons]
foreach name [lsort [dict keys $lacking]] {
    set reasons [dict get $lacking $name]
    set driver [get_pins -quiet $name]
    if {$driver eq {}} {
        set driver [get_ports $name]
        set timed [expr {[find_timing_paths -path_delay min_max -from $driver] ne {}}]
        set function {}
        set clocks {}
    } else {
        set timed [expr {[find_timing_paths -path_delay min_max -through $driver] ne {}}]
        set function {}
        if {![get_property $driver is_hierarchical]} {
            set function [get_property [get_property $driver liberty_port] function]
        }
        set clocks [get_property $driver clocks]
    }
    set loads [load_count $driver]
    if {$clocks ne {} && $loads > 0} {
        set timed 1
    }
    set views [expr {[regexp {^u_port\d+/} $name] ? $partition : $top}]
    if {[lsearch -glob $reasons "no parasitics of *"] >= 0} {
        set class boundary
    } elseif {$function in {0 1}} {
        set class tie
    } elseif {$clocks ne {}} {
        set class clock
    } elseif {$loads == 0} {
        set class unloaded
    } else {
        set class other
    }
    set exact [expr {$loads == 0 && [dict get $views unloaded_wires] == 0}]
    if {$exact} {
        lappend reasons "no load and no wire, so exact on pin loads alone"
    } elseif {$timed} {
        lappend failing "$name ([join $reasons {, }])"
    } else {
        lappend reasons "on no timed path of $mode"
    }
    dict incr classes "$class [expr {$timed ? "on timed paths" : "on none"}]"
    puts $channel [format "%-48s %-9s %-8s %9d  %s" $name $class \
        [expr {$timed ? "timed" : "none"}] $loads [join $reasons {, }]]
}
close $channel
set summary {}
foreach class {boundary unloaded tie clock other} {
    set noun [dict get {boundary "boundary driver" unloaded "unloaded output" tie "tie cell"
        clock "clock driver" other "other driver"} $class]
    foreach paths {"on timed paths" "on none"} {
        if {[dict exists $classes "$class $paths"]} {
            lappend summary "[counted [dict get $classes "$class $paths"] $noun] $paths"
        }
    }
}
puts "flat timing: [counted [dict size $lacking] driver] without parasitics ([expr {$summary eq {} ? "none" : [join $summary {, }]}]), listed in $listing"
if {$failing eq {}} {
    verdict parasitics 1 "every driver on a timed path has parasitics or has neither load nor wire, [dict size $lacking] without listed in $listing"
} else {
    set shown [lrange $failing 0 4]
    if {[llength $failing] > 5} {
        lappend shown "and [expr {[llength $failing] - 5}] more"
    }
    verdict parasitics 0 "[counted [llength $failing] driver] on timed paths without parasitics: [join $shown {; }]"
}

# find the partitions' edge pins, and the scan pins among them
set edge_pins [get_pins -of_objects [get_cells $partition_instances]]
set chain_pins {}
foreach instance $partition_instances {
    lappend chain_pins {*}[get_pins -quiet [list $instance/scan_in\[*\] $instance/scan_out\[*\]]]
}
if {$mode eq "shift" && [llength $chain_pins] != 4 * 2 * 4} {
    error "flat timing: found [llength $chain_pins] scan pins on the partitions, not 32"
}

# report the worst paths, those that cross a partition's edge and, in
# shift, those along the chains that cross it
set report $out/flat_${mode}_$corner.rpt
set crossings [list $edge_pins]
if {$mode eq "shift"} {
    lappend crossings $chain_pins
}
tee -file $report -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
foreach pins $crossings {
    tee -file $report -append -quiet [list report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1]
    tee -file $report -append -quiet [list report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1]
}

# link bus pins, counted from the partitions' link registers
set link_inputs [get_ports {link?_valid link?_data[*]}]
set link_outputs [get_ports {link?_ready link?_np_ready link?_cpl_ready}]
if {[llength $link_inputs] != 4 * 113 || [llength $link_outputs] != 12} {
    error "flat timing: found [llength $link_inputs] link inputs and [llength $link_outputs] link outputs"
}

# worst endpoint of a kind of check, with its slack
proc worst_path {delay through} {
    set paths [find_timing_paths -path_delay $delay {*}$through -group_path_count 1]
    if {$paths eq {}} {
        error "flat timing: no $delay path found[expr {$through eq {} ? {} : { through the pins asked for}}]"
    }
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}

# judge setup at every corner, and hold once the trees stand
set checks {max setup}
if {$tree} {
    lappend checks min hold
} elseif {$require_tree} {
    verdict hold 0 "not judged, because a level has no clock tree"
} else {
    puts [format "flat %s %s hold: not judged (worst slack %.1f ps on ideal clocks, before the hold repair that follows the tree)" \
        $mode $corner [worst_slack -min]]
}
foreach {delay kind} $checks {
    lassign [worst_path $delay {}] slack endpoint startpoint
    set total [total_negative_slack -$delay]
    verdict $kind [expr {$slack >= 0}] \
        [format "worst slack %.1f ps from %s to %s, TNS %.1f ps" $slack $startpoint $endpoint $total]
    lassign [worst_path $delay [list -through $edge_pins]] slack endpoint startpoint
    verdict ${kind}_across [expr {$slack >= 0}] \
        [format "worst slack %.1f ps across a partition edge, from %s to %s" $slack $startpoint $endpoint]

    # time the link buses from and to their pins
    set links_in [worst_path $delay [list -from $link_inputs]]
    set links_out [worst_path $delay [list -to $link_outputs]]
    lassign [expr {[lindex $links_in 0] <= [lindex $links_out 0] ? $links_in : $links_out}] slack endpoint startpoint
    verdict ${kind}_links [expr {$slack >= 0}] [format \
        "worst slack %.1f ps on the link buses (in %.1f, out %.1f), from %s to %s" \
        $slack [lindex $links_in 0] [lindex $links_out 0] $startpoint $endpoint]
    if {$mode ne "shift"} {
        continue
    }

    # time each chain's way in and out of each partition on its own
    # A pin that no path passes is a chain that shift does not time, so it
    # fails the check.
    set worst {}
    set untimed {}
    foreach pin $chain_pins {
        if {[find_timing_paths -path_delay $delay -through $pin] eq {}} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set found [worst_path $delay [list -through $pin]]
        if {$worst eq {} || [lindex $found 0] < [lindex $worst 0]} {
            set worst $found
        }
    }
    if {$untimed ne {}} {
        verdict ${kind}_chains 0 "no $kind path through [join $untimed {, }]"
    } else {
        lassign $worst slack endpoint startpoint
        verdict ${kind}_chains [expr {$slack >= 0}] [format \
            "worst slack %.1f ps on the %d scan pins of the partitions, from %s to %s" \
            $slack [llength $chain_pins] $startpoint $endpoint]
    }
}

# skew and insertion delay over the whole hierarchy
# Planned offset groups are left out of the skew. At the slow corner both
# are judged against the specification's limits, in either mode.
if {$tree} {
    set planned [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "lib_pin_name =~ *clk"]
    foreach pattern $scoreboard_registers {
        lappend planned {*}[get_pins -quiet $pattern/CLK]
    }
    set planned [lmap pin $planned {get_full_name $pin}]
    foreach clock [all_clocks] {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_full_name $pin] ni $planned} {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
        if {$times eq {}} {
            error "flat timing: clock [get_name $clock] reaches no registers"
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set detail [format "%.1f ps over %d registers, %.1f to %.1f ps" [expr {$most - $least}] [llength $times] $least $most]
        if {$corner eq "slow"} {
            verdict skew_[get_name $clock] [expr {$most - $least <= $skew_limit}] "$detail, at most $skew_limit"
            verdict insertion_[get_name $clock] [expr {$most <= $insertion_limit}] \
                [format "%.1f ps at most, at most %.0f" $most $insertion_limit]
        } else {
            puts "flat $mode $corner skew_[get_name $clock]: $detail"
        }
    }
}

# sum up
puts "flat $mode $corner: $passed passed, $failed failed, paths in $report"
if {$failed > 0} {
    exit 1
}
