# Spare island removed

# find the island nearest the south-west corner of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set nearest {}
set least Inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r[0-9]+c[0-9]+)_} [$inst getName] -> island]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {[$box xMin] - [$core xMin] + [$box yMin] - [$core yMin]}]
    if {$distance < $least} {
        set least $distance
        set nearest $island
    }
}
if {$nearest eq {}} {
    error "spares edit: no spare island to delete"
}

# delete its cells
set deleted 0
foreach inst [$block getInsts] {
    if {[string match spare_${nearest}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr deleted
    }
}
puts "spares edit: island $nearest deleted, $deleted cells"
