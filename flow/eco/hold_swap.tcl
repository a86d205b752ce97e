# Hold after the ECO on the routed database
#
# The last hold repair runs on the global routes. The finish stage's
# threshold swaps and clock trims come after it and make paths faster or
# clocks later, so every finish that runs an ECO times hold again here, at
# the fast corner in both modes, and mends it by threshold swaps, which
# keep each cell's outline, pins and routing. On the 1.5 top the swaps of
# the scheduler grant inputs to SLVT had left sched_gnt[5] into
# u_queue5.gnt_err 1.7 ps short in flat timing, on a path with 83 ps of
# setup slack at SS.
#
# Each round writes the database, times it in a session of the fast
# corner alone for each mode (flow/eco/hold_report.tcl) and, for each
# endpoint under the margin, puts one data cell of its path a threshold
# slower: the cell with the most setup slack here at the slow corner, at
# least the setup margin plus 15 ps, whose output slew stays under 200 ps.
# A swap that leaves its cell under the setup margin is undone and not
# tried again.

# swap a cell's threshold one step slower, and return its old master
proc hold_slower {cell} {
    set master [get_property $cell ref_name]
    set slower [dict create _75t_SL _75t_L _75t_L _75t_R]
    if {![regexp {^(.*)(_75t_(SL|L|R))$} $master -> base tag] || ![dict exists $slower $tag]} {
        return {}
    }
    set lib_cell [get_lib_cells -quiet */$base[dict get $slower $tag]]
    if {$lib_cell eq {}} {
        return {}
    }
    replace_cell $cell [lindex $lib_cell 0]
    return $master
}

# worst setup slack at a cell's pins, in ps
proc cell_setup_slack {cell} {
    set slacks {}
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            lappend slacks $slack
        }
    }
    return [expr {$slacks eq {} ? 1e9 : [tcl::mathfunc::min {*}$slacks]}]
}

# the hold misses of the database as it stands, from a fast-corner session
# of each mode
proc hold_misses {margin} {
    global build threads flow_dir
    write_db $build/finish_hold.odb
    set misses {}
    foreach mode {func shift} {
        set ::env(HOLD_MODE) $mode
        set ::env(HOLD_MARGIN) $margin
        set log $build/reports/finish_hold_$mode.log
        file delete $build/finish_hold_$mode.txt
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads \
                $flow_dir/eco/hold_report.tcl >& $log} result]} {
            error "hold: the $mode session failed, see $log: $result"
        }
        if {![file exists $build/finish_hold_$mode.txt]} {
            error "hold: the $mode session wrote no list, see $log"
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![regexp -line {^hold \S+: worst slack .*$} $text summary]} {
            error "hold: no summary in $log"
        }
        puts $summary
        set channel [open $build/finish_hold_$mode.txt]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line eq ""} continue
            if {![regexp {^(-?[0-9.]+) (\S+)(.*)$} $line -> slack endpoint cells]} {
                error "hold: cannot read '$line' in $build/finish_hold_$mode.txt"
            }
            lappend misses [list $slack $mode $endpoint [string trim $cells]]
        }
        close $channel
    }
    unset ::env(HOLD_MODE) ::env(HOLD_MARGIN)
    return [lsort -real -index 0 $misses]
}

# time hold at the fast corner and swap data cells slower until every
# endpoint has the margin, or no cell is left to swap
proc repair_hold_by_threshold {margin setup_margin} {
    set barred [dict create]
    set swapped_total 0
    for {set round 1} {$round <= 6} {incr round} {
        set misses [hold_misses $margin]
        if {$misses eq {}} {
            puts [format "hold: every endpoint has %.1f ps of hold at the fast corner after %d swaps" $margin $swapped_total]
            return
        }
        set swaps [dict create]
        foreach miss $misses {
            lassign $miss slack mode endpoint cells
            set best {}
            set best_slack [expr {$setup_margin + 15}]
            foreach name $cells {
                if {[dict exists $barred $name] || [dict exists $swaps $name]} continue
                set cell [get_cells -quiet $name]
                if {$cell eq {} || ![regexp {_75t_(SL|L)$} [get_property $cell ref_name]]} continue
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set slew [get_property [lindex $output 0] slew_max]
                if {[string is double -strict $slew] && $slew > 200} continue
                set setup [cell_setup_slack $cell]
                if {$setup >= $best_slack} {
                    set best $name
                    set best_slack $setup
                }
            }
            if {$best ne {}} {
                dict set swaps $best [hold_slower [get_cells $best]]
            }
        }
        set kept 0
        dict for {name master} $swaps {
            set cell [get_cells $name]
            if {[cell_setup_slack $cell] < $setup_margin} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                dict set barred $name 1
            } else {
                incr kept
            }
        }
        incr swapped_total $kept
        puts [format "hold: round %d, %d endpoints under %.1f ps (worst %.2f ps), %d cells a threshold slower, setup worst slack %.1f ps" \
            $round [llength $misses] $margin [lindex $misses 0 0] $kept [worst_slack -max]]
        if {$kept == 0} break
    }
    set misses [hold_misses $margin]
    if {$misses eq {}} {
        puts [format "hold: every endpoint has %.1f ps of hold at the fast corner after %d swaps" $margin $swapped_total]
        return
    }
    foreach miss [lrange $misses 0 9] {
        puts [format "hold: %s %s %.2f ps" {*}[lrange $miss 1 2] [lindex $miss 0]]
    }
    if {[lindex $misses 0 0] < 0} {
        error [format "hold: %d endpoints stay under %.1f ps, the worst %.2f ps, with no threshold swap left" \
            [llength $misses] $margin [lindex $misses 0 0]]
    }
    puts [format "hold: %d endpoints stay under the margin of %.1f ps, none under 0 ps" [llength $misses] $margin]
}
