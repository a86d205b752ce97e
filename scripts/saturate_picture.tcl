# Saturate picture

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] picture_window.tcl]

set stage saturate
set image $build/reports/${level}_$stage.png
if {[info exists ::env(PICTURE)] && $::env(PICTURE) ne ""} {
    set image $::env(PICTURE)
}
set def $build/$stage.def
set claimed_file $build/saturate_claimed.txt
foreach file [list $def $claimed_file] {
    if {![file exists $file]} {
        error "saturate picture: $file not found"
    }
}

# read the routed layout
puts "saturate picture: reading $def"
read_libraries
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# read the claimed cells and split off the flag flops
set claimed {}
set flags {}
set flag_ports [dict create]
set channel [open $claimed_file]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq {} || [string match #* $line]} {
        continue
    }
    if {![regexp {^(\S+) (\S+) \S+ \S+ \S+$} $line -> name master]} {
        error "saturate picture: cannot read '$line' in $claimed_file"
    }
    if {[$block findInst $name] eq "NULL"} {
        error "saturate picture: $name of $claimed_file is not in $def"
    }
    if {[string match SDF* $master]} {
        lappend flags $name
        dict set flag_ports $name [regsub {^saturate_count([0-9]+)_.*$} [lindex $line 4] {\1}]
    } else {
        lappend claimed $name
    }
}
close $channel
if {$claimed eq {} || [llength $flags] != 4} {
    error "saturate picture: $claimed_file lists [llength $claimed] gates and [llength $flags] flag flops, not four"
}

# find the change's nets and the count registers
set nets {}
foreach net [$block getNets] {
    if {[string match saturate_* [$net getName]]} {
        lappend nets [$net getName]
    }
}
set counters {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.miss_count*} [string map {\\ {}} [$inst getName]]]} {
        lappend counters [$inst getName]
    }
}
if {$nets eq {} || $counters eq {}} {
    error "saturate picture: [llength $nets] nets named saturate_* and [llength $counters] count registers"
}
puts "saturate picture: [llength $claimed] gates, [llength $flags] flag flops, [llength $nets] nets,\
    [llength $counters] count registers"

# frame the claimed cells and the count registers with a margin
set margin 8.0
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach name [concat $claimed $flags $counters] {
    set box [[$block findInst $name] getBBox]
    set x_min [expr {min($x_min, [$box xMin] / $dbu)}]
    set y_min [expr {min($y_min, [$box yMin] / $dbu)}]
    set x_max [expr {max($x_max, [$box xMax] / $dbu)}]
    set y_max [expr {max($y_max, [$box yMax] / $dbu)}]
}
set die [$block getDieArea]
set area [list [expr {max($x_min - $margin, [$die xMin] / $dbu)}] [expr {max($y_min - $margin, [$die yMin] / $dbu)}] \
    [expr {min($x_max + $margin, [$die xMax] / $dbu)}] [expr {min($y_max + $margin, [$die yMax] / $dbu)}]]

proc centre_of {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# draw the picture in the renderer's own window
proc draw_picture {} {
    global claimed flags flag_ports nets counters area image block dbu
    gui::clear_highlights -1
    gui::clear_selections
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # mark the change
    foreach net $nets {
        gui::highlight_net $net 1
    }
    foreach name $counters {
        gui::highlight_inst $name 2
    }
    foreach name $claimed {
        gui::highlight_inst $name 3
    }
    foreach name $flags {
        gui::highlight_inst $name 4
    }

    # name the islands of the claimed cells and the flag of each count
    set islands [dict create]
    foreach name [concat $claimed $flags] {
        regexp {^spare_(r[0-9]+c[0-9]+)_} $name -> island
        dict lappend islands $island [centre_of $name]
    }
    dict for {island points} $islands {
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        gui::add_label [expr {$x / [llength $points]}] [expr {$y / [llength $points] + 3}] $island "center" white 10
    }
    set flag_islands [dict create]
    foreach name $flags {
        regexp {^spare_(r[0-9]+c[0-9]+)_} $name -> island
        dict lappend flag_islands $island $name
    }
    dict for {island names} $flag_islands {
        set ports [lsort [lmap name $names {dict get $flag_ports $name}]]
        set x [tcl::mathfunc::max {*}[lmap name $names {lindex [centre_of $name] 0}]]
        set y [lindex [centre_of [lindex $names 0]] 1]
        gui::add_label [expr {$x + 2}] $y "[expr {[llength $ports] > 1 ? "flags" : "flag"}] [join $ports {, }]" \
            "left center" red 10
    }

    # name the colours in the south-east corner of the frame
    lassign $area x_min y_min x_max y_max
    set x [expr {$x_max - 3}]
    set y [expr {$y_min + 6}]
    foreach {text colour} {"saturate_* nets" yellow "count registers" cyan "flag flops" red "claimed gates" magenta} {
        gui::add_label $x $y $text "right center" $colour 14
        set y [expr {$y + 6}]
    }

    # save the frame about 900 pixels tall
    save_image -area $area -resolution [expr {($y_max - $y_min) / 900.0}] $image
}
draw_in_window {saturate picture} draw_picture $image
puts "saturate picture of $level in $image, [format {%.1f x %.1f um} \
    [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]"
