# Partition abstract stage

source [file join [file dirname [info script]] common.tcl]

# The view writer counts a port's driving cell into every arc, so the
# constraints are read without drivers.
set ::skip_port_drivers 1
set source_stage finish
if {[info exists ::env(ABSTRACT_FROM)]} {
    set source_stage $::env(ABSTRACT_FROM)
}
set built [expr {$source_stage ni {floorplan pdn place}}]
set ::clock_tree_built $built
set corners {slow typical fast}
file mkdir $build/abstract

# With several corners loaded, every view would get the slow corner's
# clock to output. Each corner's view is therefore written in a session of
# its own, which this script starts with VIEW_CORNER set.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    load_stage $source_stage $corner
    if {$built} {
        set_propagated_clock [all_clocks]
        if {![extract_for_timing $build/abstract_$corner.spef]} {
            error "abstract: the $corner view needs an extraction, and the layout has shorts"
        }
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib

    # record the mean clock arrival at the registers behind each clock pin
    # The top refers its port budgets to these registers, which the timing
    # view shows only as the spread of its clock tree paths. A clock that
    # reaches registers only inside blocks is measured at the blocks' clock
    # pins, plus the insertion that each block's own record gives.
    if {$built} {
        set channel [open $build/abstract/${design}_$corner.insertion w]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set mean [mean_clock_arrival $name]
            if {$mean == 0.0} {
                set times {}
                foreach pin [all_registers -clock $clock -clock_pins] {
                    set cell [get_cells -of_objects $pin]
                    if {![get_property $cell is_macro] || $name ni [get_name [get_property $pin clocks]]} continue
                    set library [get_property [get_lib_cells -of_objects $cell] library]
                    set record [file rootname [get_property $library filename]].insertion
                    if {![file exists $record]} continue
                    set text [read [set file [open $record]]]
                    close $file
                    if {![regexp -line "^[get_property $pin lib_pin_name] (\\S+)\$" $text -> inside]} {
                        error "abstract: no insertion of [get_full_name $pin] in $record"
                    }
                    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 + $inside}]
                }
                if {$times ne {}} {
                    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                }
            }
            puts $channel [format "%s %.1f" $name $mean]
        }
        close $channel
    }
    puts "abstract: $corner view of $design from the $source_stage stage"
} else {
    # write the layout view
    load_stage $source_stage
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef

    # write a timing view for each corner
    foreach corner $corners {
        set ::env(VIEW_CORNER) $corner
        set view_log $build/reports/abstract_$corner.log
        file delete $build/abstract/${design}_$corner.lib $build/abstract/${design}_$corner.insertion
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads [info script] >& $view_log} result]} {
            error "abstract: the $corner view failed, see $view_log: $result"
        }
        if {![file exists $build/abstract/${design}_$corner.lib]} {
            error "abstract: no $corner view written, see $view_log"
        }
        if {$built && ![file exists $build/abstract/${design}_$corner.insertion]} {
            error "abstract: no $corner clock insertion written, see $view_log"
        }
        puts "abstract: $corner view written"
    }
    unset ::env(VIEW_CORNER)
    puts "abstract of $design from the $source_stage stage in $build/abstract"
}
