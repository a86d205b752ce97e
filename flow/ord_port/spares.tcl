# Partition spare islands

# place a grid of islands over the core
# With 4 columns and 6 rows the islands stand 17.5 and 17.2 um apart, so
# that no cell is more than 18 um from an island's target. Each holds two
# flop groups. Every island finds a place clear of the partition's wires,
# which keeps its timing views as they were.
set spare_columns 4
set spare_rows 6
set spare_wire_reach 1e9
set spare_groups 2
set spare_buffers 2

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set islands {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend islands [list r${row}c$column \
            [expr {$core_x + ($column + 0.5) * $core_width / $spare_columns}] \
            [expr {$core_y + ($row + 0.5) * $core_height / $spare_rows}] \
            $spare_groups $spare_buffers]
    }
}
