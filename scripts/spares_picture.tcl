# Spare picture

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] picture_window.tcl]

set stage spares
set image $build/reports/${level}_$stage.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}
set def $build/$stage.def
if {![file exists $def]} {
    error "spares picture: $def not found"
}

# read the layout and find the islands
puts "spares picture: reading $def"
read_libraries
read_def $def
set block [ord::get_db_block]
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(r\d+c\d+)_} [$inst getName] -> island]} {
        dict lappend islands $island [$inst getName]
    }
}
if {[dict size $islands] == 0} {
    error "spares picture: $def holds no spare cell"
}
puts "spares picture: [dict size $islands] islands"

# draw the picture in the renderer's own window
proc draw_picture {} {
    global islands block image picture_pixels level
    gui::clear_highlights -1
    gui::clear_selections
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # mark every spare and name each island
    set dbu [$block getDbUnitsPerMicron]
    dict for {island names} $islands {
        set x 0.0
        set y 0.0
        foreach name $names {
            gui::highlight_inst $name 3
            set box [[$block findInst $name] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set count [llength $names]
        gui::add_label [expr {$x / $count}] [expr {$y / $count + 2}] $island "center" yellow 10
    }

    # save it about as wide as the level's own pictures
    gui::fit
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    save_image -resolution [expr {$width / $picture_pixels}] $image
}
draw_in_window {spares picture} draw_picture $image
puts "spares picture of $level in $image"
