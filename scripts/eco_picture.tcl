# ECO picture

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] picture_window.tcl]

set stage lane_hold
set image $build/reports/${level}_$stage.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}
set def $build/$stage.def
set added_report $build/reports/${stage}_added.rpt
foreach file [list $def $added_report] {
    if {![file exists $file]} {
        error "eco picture: $file not found"
    }
}

# read the routed layout
puts "eco picture: reading $def"
read_libraries
read_def $def
set block [ord::get_db_block]

# split the added cells into the patch and its repair buffers
# The stage lists every added cell but the fillers, with its pins' nets.
set patch_cells {}
set repair_cells {}
set nets [dict create]
set channel [open $added_report]
foreach line [split [read $channel] \n] {
    if {$line eq {}} continue
    if {![regexp {^(\S+) (\S+) at \S+ \S+: (.*)$} $line -> name master pins]} {
        error "eco picture: cannot read '$line' in $added_report"
    }
    if {[$block findInst $name] eq "NULL"} {
        error "eco picture: $name of $added_report is not in $def"
    }
    if {[string match lane_hold_* $name] || [string match {u_regs.lane_hold*} [string map {\\ {}} $name]]} {
        lappend patch_cells $name
    } else {
        lappend repair_cells $name
    }
    foreach pin $pins {
        set net [lindex [split $pin =] 1]
        if {$net ni {none VDD VSS} && [$block findNet $net] ne "NULL" && [[$block findNet $net] getSigType] ne "CLOCK"} {
            dict set nets $net 1
        }
    }
}
close $channel
if {$patch_cells eq {}} {
    error "eco picture: no patch cell in $added_report"
}
puts "eco picture: [llength $patch_cells] patch cells, [llength $repair_cells] repair cells, [dict size $nets] nets"

# draw the picture in the renderer's own window
proc draw_picture {} {
    global patch_cells repair_cells nets block image picture_pixels
    gui::clear_highlights -1
    gui::clear_selections
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # mark the patch and its repair buffers
    foreach net [dict keys $nets] {
        gui::highlight_net $net 1
    }
    foreach cell $repair_cells {
        gui::highlight_inst $cell 7
    }
    foreach cell $patch_cells {
        gui::highlight_inst $cell 3
    }

    # name the colours
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[$die xMin] / double($dbu) + 40}]
    set y [expr {[$die yMin] / double($dbu) + 60}]
    foreach {text colour} {"lane hold patch cells" magenta "repair buffers" blue "their nets" yellow} {
        gui::add_label $x $y $text "left center" $colour 14
        set y [expr {$y - 8}]
    }

    # save it about as wide as the level's own pictures
    gui::fit
    set width [expr {double([$die dx]) / $dbu}]
    save_image -resolution [expr {$width / $picture_pixels}] $image
}
draw_in_window {eco picture} draw_picture $image
puts "eco picture of $level after $stage in $image"
