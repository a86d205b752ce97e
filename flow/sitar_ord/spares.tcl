# Top spare islands

# Islands stand along the band under the SRAMs every 24 um, each with
# eight buffers, so that a change across the band finds a buffer for each
# of eight nets at least every 27 um. The register block gets one cluster
# of eight flops. Other islands are then placed where the most cells are
# still out of reach, until every cell is within 22 um of an island's
# target. The islands' own spread and the 2 um bins leave 8 um of the
# 30 um rule in hand.
set band_pitch 24.0
set band_buffers 8
set register_groups 4
set register_buffers 4
set reach 22.0
set bin_size 2.0

# The band's rows are full of M2 wires. An island that finds no free place
# within 4 um of its centre, or the reach that the settings give, goes
# into the gaps between cells, and the wires over it are routed again.
if {![info exists spare_wire_reach]} {
    set spare_wire_reach 4.0
}

# collect the logic cells in bins
set bins [dict create]
set band_low 0
set band_high 1e9
set register_x 0.0
set register_y 0.0
set register_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    switch -glob [$master getName] {
        ord_port {
            set band_low [expr {max($band_low, [$box yMax])}]
            continue
        }
        fakeregfile* {
            set band_high [expr {min($band_high, [$box yMin])}]
            continue
        }
        FILLER* - TAPCELL* - DECAP* {
            continue
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict incr bins "[expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]"
    if {[string match u_regs* [$inst getName]]} {
        set register_x [expr {$register_x + $x}]
        set register_y [expr {$register_y + $y}]
        incr register_count
    }
}
if {$register_count == 0 || $band_high <= $band_low} {
    error "spares: no register block or no band found in $level"
}
set band_low [expr {double($band_low) / $dbu}]
set band_high [expr {double($band_high) / $dbu}]

# find the band's logic from end to end
set band_west 1e9
set band_east 0
dict for {key count} $bins {
    lassign $key column row
    set y [expr {($row + 0.5) * $bin_size}]
    if {$y > $band_low && $y < $band_high} {
        set band_west [expr {min($band_west, ($column + 0.5) * $bin_size)}]
        set band_east [expr {max($band_east, ($column + 0.5) * $bin_size)}]
    }
}
puts [format "spares: band from %.1f to %.1f um in y, logic from %.1f to %.1f um in x" \
    $band_low $band_high $band_west $band_east]

# list the bins within reach of each bin
set span [expr {int($reach / $bin_size)}]
proc bins_within {column row} {
    global bins span
    set found {}
    for {set dx -$span} {$dx <= $span} {incr dx} {
        set rest [expr {$span - abs($dx)}]
        for {set dy -$rest} {$dy <= $rest} {incr dy} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {[dict exists $bins $key]} {
                lappend found $key
            }
        }
    }
    return $found
}
set near [dict create]
set gain [dict create]
dict for {key count} $bins {
    set list [bins_within {*}$key]
    dict set near $key $list
    set total 0
    foreach other $list {
        incr total [dict get $bins $other]
    }
    dict set gain $key $total
}

# take a target's bins out of the search
set covered [dict create]
proc cover {x y} {
    global bins near gain covered bin_size
    foreach key [bins_within [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] {
        if {[dict exists $covered $key]} {
            continue
        }
        dict set covered $key 1
        set count [dict get $bins $key]
        foreach other [dict get $near $key] {
            dict incr gain $other -$count
        }
    }
}

# set the band's islands and the register cluster first
set targets {}
set band_y [expr {($band_low + $band_high) / 2}]
set band_count [expr {int(ceil(($band_east - $band_west) / $band_pitch)) + 1}]
for {set index 0} {$index < $band_count} {incr index} {
    set x [expr {$band_west + $index * ($band_east - $band_west) / ($band_count - 1)}]
    lappend targets [list $x $band_y 1 $band_buffers]
    cover $x $band_y
}
set register_x [expr {$register_x / $register_count}]
set register_y [expr {$register_y / $register_count}]
lappend targets [list $register_x $register_y $register_groups $register_buffers]
cover $register_x $register_y

# add islands where the most cells are out of reach
while {[dict size $covered] < [dict size $bins]} {
    set best {}
    dict for {key value} $gain {
        if {$best eq {} || $value > [lindex $best 1]} {
            set best [list $key $value]
        }
    }
    lassign [lindex $best 0] column row
    set x [expr {($column + 0.5) * $bin_size}]
    set y [expr {($row + 0.5) * $bin_size}]
    # An island whose cells may land in the band is one of the band's
    # islands to a change that crosses it, so it gets the band's buffers.
    # Its cells spread up to the wire reach from the target.
    set buffers 2
    if {$y > $band_low - $spare_wire_reach && $y < $band_high + $spare_wire_reach} {
        set buffers $band_buffers
    }
    lappend targets [list $x $y 1 $buffers]
    cover $x $y
}

# name the islands by row and column
# An island joins the row of the island below it when it stands within
# 8 um of that row's first island.
set islands {}
set row -1
set row_y -1e9
foreach target [lsort -real -index 1 $targets] {
    if {[lindex $target 1] - $row_y > 8.0} {
        incr row
        set row_y [lindex $target 1]
        set rows($row) {}
    }
    lappend rows($row) $target
}
for {set index 0} {$index <= $row} {incr index} {
    set column 0
    foreach target [lsort -real -index 0 $rows($index)] {
        lassign $target x y groups buffers
        lappend islands [list r${index}c$column $x $y $groups $buffers]
        incr column
    }
}
