# Unclaimed spare connected

# read the claimed cells and their output nets
if {![info exists ::env(SPARES_CLAIMED)] || $::env(SPARES_CLAIMED) eq ""} {
    error "spares edit: SPARES_CLAIMED is not set"
}
set channel [open $::env(SPARES_CLAIMED)]
set claims {}
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq {}} {
        continue
    }
    lappend claims [list [lindex $line 0] [lindex $line 4]]
}
close $channel

# find an unclaimed NAND2 in the island of a claimed cell
set block [ord::get_db_block]
set claimed_names [lmap claim $claims {lindex $claim 0}]
set spare {}
foreach claim $claims {
    lassign $claim name net_name
    if {![regexp {^spare_(r[0-9]+c[0-9]+)_} $name -> island]} {
        continue
    }
    set candidates {}
    foreach inst [$block getInsts] {
        set candidate [$inst getName]
        if {[string match spare_${island}_nand2_* $candidate] && $candidate ni $claimed_names} {
            lappend candidates $candidate
        }
    }
    if {$candidates ne {} && [$block findNet $net_name] ne "NULL"} {
        set spare [lindex [lsort -dictionary $candidates] 0]
        break
    }
}
if {$spare eq {}} {
    error "spares edit: no unclaimed NAND2 beside a claimed cell"
}

# move its A input onto the claimed cell's output net
set term [[$block findInst $spare] findITerm A]
$term disconnect
$term connect [$block findNet $net_name]
puts "spares edit: $spare/A moved from its tie net to $net_name"
