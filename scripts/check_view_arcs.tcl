# Liberty view against the layout

foreach name {LEVEL CORNER VIEWS OUT} {
    if {![info exists ::env($name)]} {
        error "view arcs: the environment variable $name is not set"
    }
}

# read the partitions from their hand-off views
if {[info exists ::env(VIEWS_PARTITION)]} {
    set ::env(PARTITION_VIEWS) $::env(VIEWS_PARTITION)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
set out $::env(OUT)
file mkdir $out
set liberty $views/${design}_$corner.lib
if {[info exists ::env(LIBERTY_UNDER_TEST)] && $::env(LIBERTY_UNDER_TEST) ne ""} {
    set liberty $::env(LIBERTY_UNDER_TEST)
}
set netlist_view $views/$design.v
set spef_view $views/${design}_$corner.spef
set sdc_view $views/${design}_func.sdc
set slews_file $out/port_slews_$corner.txt

# The view samples the port slews at 0, 5, 10, 20, 40 ps and on, and the
# load at the pin's own capacitance and at 2.9, 5.8, 11.5 and 46 fF, and
# the constraints' slews (7 to 52 ps over the corners) and load (10 fF
# beyond the pin's own) fall between those points. Interpolating the cells' curves over
# such a step is off by up to 2 ps. A stale view or one of another corner
# moves the arcs by tens of ps, and 3 ps is under half the hold uncertainty.
set tolerance_ps 3.0

set inputs [list $liberty $netlist_view $spef_view $sdc_view]
foreach library $block_libs {
    lappend inputs [string map [list CORNER $corner] $library]
}
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        error "view arcs: $file is missing or empty"
    }
}

# read the level's views, with or without the constraints' port drivers
proc load_views {constraints} {
    global corner netlist_view design sdc_file
    read_libraries [list $corner]
    read_verilog $netlist_view
    link_design $design
    set sdc_file $constraints
    set ::clock_tree_built 1
    read_constraints
}

# measure the slew that the constraints' drivers give each input
# This runs in a session of its own, because a driver, once set, cannot be
# taken off the port again.
if {[info exists ::env(VIEW_ARCS_SLEWS)]} {
    load_views $sdc_view
    read_spef $spef_view
    set channel [open $slews_file w]
    foreach port [all_inputs] {
        set slews {}
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend slews [format %.4f [get_property $port $property]]
        }
        puts $channel "[get_full_name $port] [join $slews { }]"
    }
    close $channel
    puts "view arcs: slews of [llength [all_inputs]] inputs written to $slews_file"
    exit 0
}

puts "view arcs: $design at the $corner corner, $liberty against $netlist_view and $spef_view"
file delete $slews_file
set slews_log $out/port_slews_$corner.log
set ::env(VIEW_ARCS_SLEWS) 1
if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads [info script] >& $slews_log} result]} {
    error "view arcs: the slews session failed, see $slews_log: $result"
}
unset ::env(VIEW_ARCS_SLEWS)
if {![file exists $slews_file]} {
    error "view arcs: the slews session wrote no $slews_file, see $slews_log"
}

# read the port slews
set port_slews [dict create]
set channel [open $slews_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> port max_rise max_fall min_rise min_fall]} {
        error "view arcs: cannot read line $number of $slews_file: $line"
    }
    dict set port_slews $port [dict create max_rise $max_rise max_fall $max_fall min_rise $min_rise min_fall $min_fall]
}
close $channel
puts "view arcs: slews of [dict size $port_slews] inputs at their drivers, see $slews_file"

# copy the constraints without port drivers and read the output loads
# The view was written without drivers, and a port's slew is set below.
set channel [open $sdc_view]
set lines [split [read $channel] \n]
close $channel
set output_loads [dict create]
set derates [dict create]
set kept {}
set number 0
foreach line $lines {
    incr number
    if {[string match set_driving_cell* $line]} {
        if {[string match {*\\} $line]} {
            error "view arcs: set_driving_cell runs over line $number of $sdc_view"
        }
        continue
    }
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> time factor]} {
        dict set derates $time $factor
    }
    if {[string match set_load* $line]} {
        if {![regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^ ]+)\}\]$} $line -> load port]} {
            error "view arcs: cannot read line $number of $sdc_view: $line"
        }
        dict set output_loads $port $load
    }
    lappend kept $line
}
foreach time {early late} {
    if {![dict exists $derates $time]} {
        error "view arcs: $sdc_view sets no $time derate for every cell and net"
    }
}
set undriven $out/${design}_func_undriven.sdc
set channel [open $undriven w]
puts -nonewline $channel [join $kept \n]
close $channel

# read a Liberty view's templates and arcs
# Every line must be a group, an attribute, a table row, a comment or a
# closing brace, so that a damaged or cut file stops the check.
set table_kinds {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}

proc number_list {text where} {
    set numbers {}
    foreach item [split [string map {" " ""} $text] ,] {
        if {![string is double -strict $item]} {
            error "view arcs: '$item' is no number in $where"
        }
        lappend numbers $item
    }
    return $numbers
}

proc read_view {file} {
    global table_kinds
    set templates [dict create]
    set arcs [dict create]
    set pins [dict create]
    set stack {}
    set continued ""
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set text [string trim $line]
        set where "line $number of $file"
        if {$continued ne ""} {
            append continued $text
            if {[string match {*);} $text]} {
                set text $continued
                set continued ""
            } elseif {[string match {*,\\} $text]} {
                continue
            } else {
                error "view arcs: cannot read $where: $line"
            }
        } elseif {[regexp {^\w+\s*\(.*,\\$} $text]} {
            set continued $text
            continue
        }
        set text [string map {",\\" ","} $text]
        set group [lindex $stack end]
        if {$text eq "" || [regexp {^/\*.*\*/$} $text]} {
            continue
        } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> kind name]} {
            lappend stack [dict create kind $kind name $name]
        } elseif {$text eq "\}"} {
            if {$stack eq {}} {
                error "view arcs: a brace closes no group at $where"
            }
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            switch -- [dict get $group kind] {
                lu_table_template {
                    dict set templates [dict get $group name] $group
                }
                pin {
                    dict set pins [dict get $group name] $group
                }
                timing {
                    set pin [dict get $parent name]
                    if {![dict exists $group timing_type]} {
                        error "view arcs: the timing group of $pin that ends at $where has no timing_type"
                    }
                    set related [expr {[dict exists $group related_pin] ? [dict get $group related_pin] : ""}]
                    set time [expr {[dict exists $group sdf_cond] ? "early" : "late"}]
                    set key [list $pin $related [dict get $group timing_type] $time]
                    if {[dict exists $arcs $key]} {
                        error "view arcs: a second $key arc ends at $where"
                    }
                    dict set arcs $key [expr {[dict exists $group tables] ? [dict get $group tables] : {}}]
                }
                default {
                    if {[dict get $group kind] in $table_kinds} {
                        if {[dict get $parent kind] ne "timing"} {
                            error "view arcs: a table outside a timing group ends at $where"
                        }
                        set stack [lreplace $stack end end [dict set parent tables [dict get $group kind] $group]]
                    }
                }
            }
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $text -> key value]} {
            if {$group ne {}} {
                set stack [lreplace $stack end end [dict set group $key $value]]
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key arguments]} {
            if {$key in {index_1 index_2 index_3}} {
                set stack [lreplace $stack end end [dict set group $key [number_list [string trim $arguments \"] $where]]]
            } elseif {$key eq "values"} {
                set rows {}
                foreach {-> row} [regexp -all -inline {"([^"]*)"} $arguments] {
                    lappend rows [number_list $row $where]
                }
                if {$rows eq {}} {
                    error "view arcs: a table without values at $where"
                }
                set stack [lreplace $stack end end [dict set group values $rows]]
            }
        } else {
            error "view arcs: cannot read $where: $line"
        }
    }
    close $channel
    if {$stack ne {} || $continued ne ""} {
        error "view arcs: $file ends inside a group"
    }
    return [list $templates $arcs $pins]
}

# look a table up at the given variables, as the timer does
# Between index points the value is interpolated, beyond them extended
# along the last two points.
proc bracket {index value} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return [list 0 0 0.0]
    }
    set low 0
    while {$low < $last - 1 && $value > [lindex $index $low+1]} {
        incr low
    }
    set left [lindex $index $low]
    set right [lindex $index $low+1]
    return [list $low [expr {$low + 1}] [expr {($value - $left) / double($right - $left)}]]
}

proc table_value {templates table variables} {
    set name [dict get $table name]
    if {![dict exists $templates $name]} {
        error "view arcs: table template $name is not defined"
    }
    set template [dict get $templates $name]
    set points {}
    set sizes {}
    foreach axis {1 2} {
        if {![dict exists $template variable_$axis]} {
            lappend points [list 0 0 0.0]
            lappend sizes 1
            continue
        }
        set variable [dict get $template variable_$axis]
        if {![dict exists $variables $variable]} {
            error "view arcs: no value for the table variable $variable"
        }
        set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $template index_$axis]}]
        lappend points [bracket $index [dict get $variables $variable]]
        lappend sizes [llength $index]
    }
    set values [dict get $table values]
    if {![dict exists $template variable_2]} {
        set values [lmap value [lindex $values 0] {list $value}]
    }
    if {[llength $values] != [lindex $sizes 0] || [lsort -unique [lmap row $values {llength $row}]] != [lindex $sizes 1]} {
        error "view arcs: a table of template $name holds values that do not fit its indexes"
    }
    lassign [lindex $points 0] row_low row_high row_share
    lassign [lindex $points 1] column_low column_high column_share
    set low [expr {[lindex $values $row_low $column_low] * (1 - $column_share) + [lindex $values $row_low $column_high] * $column_share}]
    set high [expr {[lindex $values $row_high $column_low] * (1 - $column_share) + [lindex $values $row_high $column_high] * $column_share}]
    return [expr {$low * (1 - $row_share) + $high * $row_share}]
}

lassign [read_view $liberty] templates arcs view_pins
puts "view arcs: [dict size $templates] templates, [dict size $view_pins] pins and [dict size $arcs] arcs read from $liberty"

# collect the arcs to compare
set input_arcs [dict create]
set output_arcs [dict create]
set other 0
foreach key [dict keys $arcs] {
    lassign $key pin clock type time
    switch -- $type {
        setup_rising - hold_rising {
            dict lappend input_arcs [list $pin $clock] $type
        }
        rising_edge {
            dict lappend output_arcs [list $pin $clock] $time
        }
        default {
            incr other
        }
    }
}
if {[dict size $input_arcs] == 0 || [dict size $output_arcs] == 0} {
    error "view arcs: $liberty has no setup, hold or clock to output arcs"
}

# open the layout, without port drivers
load_views $undriven
set netlist_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$netlist_ports ne [lsort [dict keys $view_pins]]} {
    error "view arcs: the view's [dict size $view_pins] pins are not the netlist's [llength $netlist_ports] ports"
}

# find the clock of a clock port
proc port_clock {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    error "view arcs: no clock on port $port"
}

# Each input starts at 0 from its clock, with the slews of its driver.
proc set_port_slews {port} {
    global port_slews
    if {![dict exists $port_slews $port]} {
        error "view arcs: no slew measured at input $port"
    }
    foreach key {max_rise max_fall min_rise min_fall} {
        lassign [split $key _] delay edge
        set_input_transition -$delay -$edge [dict get $port_slews $port $key] [get_ports $port]
    }
}
set clock_ports [lsort -unique [concat [lmap key [dict keys $input_arcs] {lindex $key 1}] [lmap key [dict keys $output_arcs] {lindex $key 1}]]]
foreach port $clock_ports {
    set_port_slews $port
}
# A port with arcs to several clocks, such as a reset that reaches the
# registers of the core clock and of the link clock, gets its delay from
# each clock in turn below, just before that clock's arcs are timed: a
# second delay set here would stand alone, and with both added each
# endpoint's worst path would come from one clock only.
set port_clocks [dict create]
dict for {key types} $input_arcs {
    lassign $key port clock_port
    dict lappend port_clocks $port $clock_port
    set_input_delay 0 -clock [port_clock $clock_port] [get_ports $port]
    set_port_slews $port
}
read_spef $spef_view
puts "view arcs: layout read, [dict size $input_arcs] inputs and [dict size $output_arcs] outputs to time"

set compared {}
set kinds [dict create]
set bounded {}
set failures 0
set worst {0.0 {}}

# compare one arc and keep the result
proc compare {kind edge pin clock_port view layout} {
    global compared kinds failures worst tolerance_ps corner
    set difference [expr {$view - $layout}]
    dict lappend kinds $kind [list $difference "$edge $pin $clock_port"]
    set name "$kind $edge $pin $clock_port"
    lappend compared [format "%s %s %s %s %.2f %.2f %.2f" $kind $edge $pin $clock_port $view $layout $difference]
    if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $name $view $layout]
    }
    if {abs($difference) > $tolerance_ps} {
        incr failures
        puts [format "view arcs %s: FAIL %s, view %.2f ps, layout %.2f ps, difference %.2f ps" \
            $corner $name $view $layout $difference]
    }
}

# time an input's setup or hold margin over every register that it reaches
# The margin is the data delay less the capture clock's latency plus the
# check, or the other way round for hold, as the view counts it.
proc input_margin {port clock edge delay} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set margins {}
    set bounded 0
    foreach end $ends {
        if {[get_name [get_property $end startpoint_clock]] ne [get_name $clock]} {
            continue
        }
        if {[$end is_path_delay]} {
            incr bounded
            continue
        }
        if {![$end is_check]} {
            continue
        }
        if {[get_name [get_property $end endpoint_clock]] ne [get_name $clock]} {
            continue
        }
        set start [lindex [get_property $end points] 0]
        if {abs([get_property $start arrival]) > 1e-3} {
            error "view arcs: $port starts at [get_property $start arrival] ps, not at 0"
        }
        set data [expr {[$end data_arrival_time] * 1e12}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set check [expr {[$end margin] * 1e12}]
        lappend margins [expr {$delay eq "max" ? $data - $latency + $check : $latency - $data + $check}]
    }
    if {$margins eq {}} {
        return [expr {$bounded ? "bounded" : "none"}]
    }
    return [tcl::mathfunc::max {*}$margins]
}

# compare the inputs
set count 0
dict for {key types} $input_arcs {
    lassign $key port clock_port
    set clock [port_clock $clock_port]
    if {[llength [dict get $port_clocks $port]] > 1} {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    foreach type $types {
        set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set clock_delay [expr {$delay eq "max" ? "min" : "max"}]
        set tables [dict get $arcs [list $port $clock_port $type late]]
        set edges [lmap edge {rise fall} {expr {[dict exists $tables ${edge}_constraint] ? $edge : [continue]}}]
        if {$edges eq {}} {
            error "view arcs: the $kind arc of $port has no table"
        }
        foreach edge $edges {
            set margin [input_margin $port $clock $edge $delay]
            if {$margin eq "bounded"} {
                lappend bounded "$kind $edge $port $clock_port"
                continue
            }
            if {$margin eq "none"} {
                incr failures
                puts "view arcs $corner: FAIL $kind $edge $port $clock_port, the view has an arc and the layout no path"
                continue
            }
            set variables [dict create \
                related_pin_transition [dict get $port_slews $clock_port ${clock_delay}_rise] \
                constrained_pin_transition [dict get $port_slews $port ${delay}_$edge]]
            compare $kind $edge $port $clock_port [table_value $templates [dict get $tables ${edge}_constraint] $variables] $margin
        }
    }
    if {[incr count] % 50 == 0} {
        puts "view arcs $corner: $count of [dict size $input_arcs] inputs compared"
    }
}
puts "view arcs $corner: all [dict size $input_arcs] inputs compared"

# compare the clock to output delays, late and early
# The view leaves the derates out of its delays, since the level above
# derates the block's arcs as those of a cell. Its delays are derated here
# as that level would, with the constraints' own factors. The view gives
# the wire inside the block as the output pin's capacitance, and its tables
# count the load from there, so the load of the constraints is added to it.
set count 0
dict for {key times} $output_arcs {
    lassign $key port clock_port
    set clock [port_clock $clock_port]
    if {![dict exists $output_loads $port]} {
        error "view arcs: the constraints set no load on output $port"
    }
    foreach time $times {
        set delay [expr {$time eq "late" ? "max" : "min"}]
        set tables [dict get $arcs [list $port $clock_port rising_edge $time]]
        set edges [lmap edge {rise fall} {expr {[dict exists $tables cell_$edge] ? $edge : [continue]}}]
        if {$edges eq {}} {
            error "view arcs: the $time clock to output arc of $port has no table"
        }
        foreach edge $edges {
            set arrivals {}
            foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
                if {[get_name [get_property $end startpoint_clock]] eq [get_name $clock]} {
                    lappend arrivals [expr {[$end data_arrival_time] * 1e12}]
                }
            }
            if {$arrivals eq {}} {
                incr failures
                puts "view arcs $corner: FAIL $time $edge $port $clock_port, the view has an arc and the layout no path"
                continue
            }
            set arrival [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
            if {![dict exists $view_pins $port ${edge}_capacitance]} {
                error "view arcs: the view gives output $port no ${edge}_capacitance"
            }
            set variables [dict create \
                input_net_transition [dict get $port_slews $clock_port ${delay}_rise] \
                total_output_net_capacitance [expr {[dict get $view_pins $port ${edge}_capacitance] + [dict get $output_loads $port]}]]
            set view [expr {[dict get $derates $time] * [table_value $templates [dict get $tables cell_$edge] $variables]}]
            compare "output_$time" $edge $port $clock_port $view $arrival
        }
    }
    if {[incr count] % 200 == 0} {
        puts "view arcs $corner: $count of [dict size $output_arcs] outputs compared"
    }
}
puts "view arcs $corner: all [dict size $output_arcs] outputs compared"

# write every comparison and sum up
set report $out/view_arcs_$corner.txt
set channel [open $report w]
puts $channel "# kind edge pin clock view_ps layout_ps difference_ps"
puts $channel [join $compared \n]
close $channel
if {$bounded ne {}} {
    puts "view arcs $corner: [llength $bounded] arcs not compared, as their paths are bounded by a maximum delay alone ([join [lsort -unique [lmap arc $bounded {lindex $arc 2}]] {, }])"
}
puts "view arcs $corner: $other arcs of other kinds (pulse width, period, clock tree) not compared"
dict for {kind results} $kinds {
    lassign [lindex [lsort -real -decreasing -index 0 [lmap result $results {list [expr {abs([lindex $result 0])}] {*}$result}]] 0] size difference name
    puts [format "view arcs %s: %-12s %5d arcs, largest difference %6.2f ps at %s" $corner $kind [llength $results] $difference $name]
}
lassign $worst difference name view layout
puts [format "view arcs %s: %d arcs compared, largest difference %.2f ps at %s (view %.2f, layout %.2f), allowed %.1f ps, see %s" \
    $corner [llength $compared] $difference $name $view $layout $tolerance_ps $report]
if {$failures > 0} {
    puts "view arcs $corner: FAIL, $failures of [llength $compared] arcs differ by more than $tolerance_ps ps"
    exit 1
}
puts "view arcs $corner: PASS"
