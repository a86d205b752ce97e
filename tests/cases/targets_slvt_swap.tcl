# SLVT swap of a third of the cells

# swap every third cell that has an SLVT twin
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [incr index] % 3 == 0 && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "targets edit: $swapped cells swapped to SLVT"
