# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# size the core from the area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($cell_area / $core_utilization / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]

# A kept outline, where the settings give one, takes the place of the
# derived one, so that a later build drops into the same floorplan.
if {[info exists kept_outline]} {
    lassign $kept_outline die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    puts [format "floorplan: outline kept at %.3f x %.3f um" $die_width $die_height]
}
puts [format "floorplan: cells %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place the pins by interface
foreach {interface edge from to patterns} $pin_plan {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    if {$names eq {}} {
        error "floorplan: no ports for interface $interface"
    }
    set length [expr {$edge eq "top" || $edge eq "bottom" ? $die_width : $die_height}]
    set begin [format %.3f [expr {$from * $length}]]
    set end [format %.3f [expr {$to * $length}]]
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    puts "floorplan: [llength $names] pins of $interface on $edge $begin-$end um"
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 1.0

# copy the pins of a kept layout, where the settings name its DEF
if {[info exists kept_pins_def]} {
    copy_kept_pins $kept_pins_def
}
