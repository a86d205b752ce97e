# Metal-only trial stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco/hold_wires.tcl
source $flow_dir/eco/stream.tcl
source $flow_dir/eco/leaves.tcl
foreach name {START_DATABASE START_DEF} {
    if {![info exists ::env($name)]} {
        error "trial: the environment variable $name is not set"
    }
}
set start_database $::env(START_DATABASE)
set start_def $::env(START_DEF)
if {[info exists ::env(PARTITION_GDS)]} {
    set block_gds [list [file normalize $::env(PARTITION_GDS)]]
}
set step claim
if {[info exists ::env(TRIAL_STEP)]} {
    set step $::env(TRIAL_STEP)
}
set route_list $build/trial_nets.txt
set changed_list $build/trial_changed.txt

# run one step in a session of its own
proc run_step {name} {
    global build threads
    set ::env(TRIAL_STEP) $name
    set log $build/reports/trial_$name.log
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads [info script] >& $log} result]} {
        error "trial: the $name step failed, see $log: $result"
    }
    puts "trial: $name step done, see $log"
}

# write the clock arrival at every register of a leaf
# The latest arrival is the slow corner's and the earliest the fast one's.
proc write_arrivals {leaf file} {
    set channel [open $file w]
    set rows {}
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} continue
        lappend rows [format "%s %.1f %.1f" [get_full_name [get_cells -of_objects $pin]] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    puts $channel [join [lsort $rows] \n]
    close $channel
}

if {$step eq "route"} {
    route_held $build/trial_edited.def $route_list $build/trial_nets.def
    exit
}
if {$step eq "finish"} {
    set channel [open $changed_list]
    set changes [split [string trim [read $channel]] \n]
    close $channel
    finish_held trial $build/trial_routed.def $start_def $changes 0
    set channel [open $build/trial_leaf.txt]
    set leaf [string trim [read $channel]]
    close $channel
    write_arrivals $leaf $build/reports/trial_arrivals_after.txt
    exit
}
if {$step ne "claim"} {
    error "trial: unknown step $step"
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
write_block_properties $build/trial_properties.txt

# find the leaves that may take a new register
set leaves [free_leaves $port_groups]

# pick the island and leaf nearest to each other
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r\d+c\d+)_sdf0$} [$inst getName] -> island]} continue
    lassign [centre $inst] x y
    dict for {leaf cells} $leaves {
        foreach cell $cells {
            lassign [centre [$block findInst [get_full_name $cell]]] cell_x cell_y
            set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $island $leaf]
            }
        }
    }
}
lassign $best distance island leaf
puts [format "trial: island %s, leaf %s, %.1f um apart" $island $leaf [expr {double($distance) / $dbu}]]

# choose the registers that feed the new one
# Data and enable come from registers of the same leaf, nearest first, and
# the new flop follows the nearest flop of that leaf on its chain.
set flop [$block findInst spare_${island}_sdf0]
lassign [centre $flop] x y
set registers {}
foreach cell [dict get $leaves $leaf] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    lassign [centre $inst] cell_x cell_y
    lappend registers [list [expr {abs($x - $cell_x) + abs($y - $cell_y)}] $inst]
}
set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]
if {[llength $registers] < 3} {
    error "trial: leaf $leaf has fewer than three scan flops"
}
set previous {}
set successor {}
foreach inst $registers {
    foreach pin [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "SI" && [[$pin getInst] getName] ne [$inst getName]} {
            set previous $inst
            set successor $pin
            break
        }
    }
    if {$previous ne {}} break
}
if {$previous eq {}} {
    error "trial: no flop of leaf $leaf drives a scan input"
}
set chain_net [[$previous findITerm QN] getNet]
lassign [lsearch -all -inline -not -exact $registers $previous] data_source enable_source
puts "trial: data from [$data_source getName], enable from it and [$enable_source getName], chain after [$previous getName]"

# record the leaf's arrivals before the change
write_arrivals $leaf $build/reports/trial_arrivals_before.txt
set channel [open $build/trial_leaf.txt w]
puts $channel $leaf
close $channel

# claim the spares
# The flop loads the data register's state while the enable, the AND of
# both source registers, is high, and keeps its own state otherwise. It
# drives only its own feedback and the next scan input, so the function
# of the design is unchanged.
set claimed {}
foreach name {sdf0 ao22_0 and2_0 inv0 inv1} {
    set inst [$block findInst spare_${island}_$name]
    if {$inst eq "NULL"} {
        error "trial: island $island has no spare_${island}_$name"
    }
    lappend claimed $inst
}
lassign $claimed flop mux gate enable_inverter state_inverter
set changed [dict create]
foreach inst $claimed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
            $pin disconnect
        }
    }
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}
proc join_pins {net args} {
    foreach {inst pin} $args {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "trial: [$inst getName] has no pin $pin"
        }
        $term connect $net
    }
    dict set ::changed [$net getName] 1
}
set data_net [[$data_source findITerm QN] getNet]
set enable_net [[$enable_source findITerm QN] getNet]
set leaf_net [$block findNet $leaf]
set scan_enable_net [[$previous findITerm SE] getNet]
$successor disconnect
join_pins $data_net $mux A2 $gate A
join_pins $enable_net $gate B
join_pins [new_net trial_enable] $gate Y $mux A1 $enable_inverter A
join_pins [new_net trial_enable_low] $enable_inverter Y $mux B1
join_pins [new_net trial_state] $state_inverter Y $mux B2
join_pins [new_net trial_next] $mux Y $flop D
join_pins $leaf_net $flop CLK
join_pins $scan_enable_net $flop SE
join_pins $chain_net $flop SI
join_pins [new_net trial_chain] $flop QN $state_inverter A
$successor connect [$block findNet trial_chain]

# drop a tie net that has lost all of its loads
set routed [dict create]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "trial: $name lost all of its loads and is removed"
        odb::dbNet_destroy $net
    } else {
        dict set routed $name 1
    }
}
puts "trial: [dict size $routed] nets to route: [join [dict keys $routed]]"

# route the changed nets with every other wire held
write_def $build/trial_edited.def
set channel [open $route_list w]
puts $channel [join [dict keys $routed] \n]
close $channel
set channel [open $changed_list w]
puts $channel [join [lsearch -all -inline -not [dict keys $changed] trial_*] \n]
close $channel
run_step route
splice_nets $build/trial_edited.def $build/trial_nets.def $routed $build/trial_routed.def
run_step finish
