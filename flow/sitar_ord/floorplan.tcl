# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# snap a length down to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# find the partitions and the SRAMs
set partitions {}
set srams {}
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getName] {
        ord_port {
            lappend partitions [list [$inst getName] $inst]
            set partition_master $master
            continue
        }
        fakeregfile_128x64 {
            lappend srams $inst
            set sram_master $master
        }
    }
    set top_area [expr {$top_area + $area}]
}
if {[llength $partitions] != 4 || [llength $srams] != 16} {
    error "floorplan: expected 4 partitions and 16 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partitions [lsort -dictionary -index 0 $partitions]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# size the die
# The band above the partitions holds the top's cells at the starting
# utilization in the rows that the SRAMs and their halos leave. Below it lie
# the partitions' halo, the partitions and the south strip. With the die
# twice as wide as tall, the band's height b solves
# b (2 m + 2 base + 2 b) = cells / utilization + SRAM boxes.
set cell_area [expr {$top_area - [llength $srams] * $sram_width * $sram_height}]
set sram_boxes [expr {[llength $srams] * ($sram_width + 2 * $macro_halo) * ($sram_height + $macro_halo)}]
set rows_needed [expr {$cell_area / $core_utilization + $sram_boxes}]
set margin $core_margin
set base [expr {$south_strip + $partition_height + $macro_halo}]
set linear [expr {2 * $margin + 2 * $base}]
set band [expr {(-$linear + sqrt($linear * $linear + 8 * $rows_needed)) / 4}]
set core_height [expr {ceil(($base + $band) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [snap [expr {2 * $die_height - 2 * $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]

# A kept outline, where the settings give one, takes the place of the
# derived one, so that a later build drops into the same floorplan.
if {[info exists kept_outline]} {
    lassign $kept_outline die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    puts [format "floorplan: outline kept at %.3f x %.3f um" $die_width $die_height]
}
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set side [snap [expr {($core_width - $row_width) / 2}] $site_width]
set band [expr {$core_height - $south_strip - $partition_height}]
puts [format "floorplan: top cells %.0f um2, SRAMs with halos %.0f um2, partitions %.3f x %.3f um" \
    $cell_area $sram_boxes $partition_width $partition_height]
puts [format "floorplan: die %.3f x %.3f um, band %.2f um, south strip %.2f um, side margins %.2f um" \
    $die_width $die_height $band $south_strip $side]
if {$side < 0} {
    set fitting [expr {($core_width - 3 * $channel_width) / 4}]
    error [format "floorplan: the partitions are %.1f um wide together, more than the core of %.1f um; a partition die of %.1f um would fit" \
        $row_width $core_width $fitting]
}
if {$band < $sram_height + 2 * $macro_halo + 5} {
    error "floorplan: a band of [format %.1f $band] um leaves no room under the SRAMs"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place the partitions side by side above the south strip, link pins south
# Each stands on a step of 0.432 um from the core's edge, the least that is
# on both the site grid and the 0.048 um pitch of the M5 tracks, so that
# its pins lie on the top's tracks.
set partition_step 0.432
set partition_left {}
set partition_y [expr {$margin + $south_strip}]
foreach item $partitions {
    set inst [lindex $item 1]
    set x [expr {$margin + [snap [expr {$side + [llength $partition_left] * ($partition_width + $channel_width)}] $partition_step]}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend partition_left $x
}

# place the SRAM pairs along the north edge
# Each queue takes one eighth of the core. Its SRAM A stands mirrored on the
# west, SRAM B on the east, so both pin edges face the queue logic between
# them, and neighbouring pairs stand back to back.
set slot [expr {$core_width / 8}]
set gap [expr {$slot - 2 * $sram_width - $sram_back_gap}]
set sram_y [expr {$margin + $core_height - $sram_height}]
set placed 0
foreach inst $srams {
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    if {![regexp $sram_queue_pattern $plain_name -> queue] || ![regexp $sram_half_pattern $plain_name -> half]} {
        error "floorplan: cannot tell the queue and half of SRAM $name"
    }
    set center [expr {$margin + ($queue + 0.5) * $slot}]
    if {$half eq "a"} {
        set x [snap [expr {$center - $gap / 2 - $sram_width}] $site_width]
        set orientation MY
    } else {
        set x [snap [expr {$center + $gap / 2}] $site_width]
        set orientation R0
    }
    # Let the placer move the macro onto the tracks, since its pins must
    # lie on M4 tracks to be reached.
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed
}
puts [format "floorplan: %d SRAMs in pairs %.2f um apart, logic gap %.2f um" $placed $slot $gap]

# collect port names by pattern
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# place each link bus under its partition, and its fabric bus and scan
# chains above it
foreach item $partitions x $partition_left index {0 1 2 3} {
    set span [format "%.3f-%.3f" $x [expr {$x + $partition_width}]]
    set_io_pin_constraint -pin_names [port_names "lclk$index lrst${index}_n link${index}_*"] -region bottom:$span
    set names [port_names "fab${index}_*"]
    for {set chain [expr {4 + 4 * $index}]} {$chain < 8 + 4 * $index} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names $names -region top:$span
}

# place each scheduler lane above its queue pair
for {set lane 0} {$lane < 8} {incr lane} {
    set names [port_names "sched_req\[$lane\] sched_gnt\[$lane\] sched_valid\[$lane\] sched_perr\[$lane\]"]
    for {set bit [expr {112 * $lane}]} {$bit < 112 * ($lane + 1)} {incr bit} {
        lappend names "sched_data\[$bit\]"
    }
    for {set bit [expr {3 * $lane}]} {$bit < 3 * ($lane + 1)} {incr bit} {
        lappend names "sched_src\[$bit\]"
    }
    set begin [expr {$margin + $lane * $slot}]
    set_io_pin_constraint -pin_names $names -region top:[format "%.3f-%.3f" $begin [expr {$begin + $slot}]]
}

# place the other interfaces on their stretch of edge
foreach {interface edge from to patterns} $pin_plan {
    if {$interface in {link fabric scheduler partition_scan}} {
        continue
    }
    set length [expr {$edge eq "top" || $edge eq "bottom" ? $die_width : $die_height}]
    set span [format "%.3f-%.3f" [expr {$from * $length}] [expr {$to * $length}]]
    set_io_pin_constraint -pin_names [port_names $patterns] -region $edge:$span
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2.0

# copy the pins of a kept layout, where the settings name its DEF
if {[info exists kept_pins_def]} {
    copy_kept_pins $kept_pins_def
}
