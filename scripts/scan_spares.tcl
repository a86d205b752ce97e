# Unclaimed spare flops

# tell why a spare flop is not unclaimed
# An unclaimed spare has every input on a net whose one driver is a tie
# cell and no load on any output. An empty list means that it is one.
proc spare_faults {inst} {
    set faults {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend faults "$pin has no net"
                continue
            }
            set drivers {}
            set ties 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                    lappend drivers "[string map {\\ {}} [$driver getName]]/[[$other getMTerm] getName]"
                    if {[regexp {^TIE(HI|LO)x} [[$driver getMaster] getName]]} {
                        incr ties
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} {
                    lappend drivers "port [string map {\\ {}} [$bterm getName]]"
                }
            }
            if {[llength $drivers] != 1 || $ties != 1} {
                set from [expr {$drivers eq {} ? "no driver" : [join $drivers {, }]}]
                lappend faults "$pin is on net [string map {\\ {}} [$net getName]], driven by $from, not by one tie cell"
            }
        } elseif {$net ne "NULL"} {
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads "[string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {OUTPUT INOUT}} {
                    lappend loads "port [string map {\\ {}} [$bterm getName]]"
                }
            }
            if {$loads ne {}} {
                lappend faults "$pin drives [join $loads {, }]"
            }
        }
    }
    return $faults
}

# set apart the unclaimed spares among the flops on no chain
# Every other flop on no chain is listed and fails the check. The count of
# spares set apart is returned.
proc set_apart_spares {label level flops} {
    set spares 0
    set islands {}
    set off_chain {}
    foreach inst $flops {
        set name [string map {\\ {}} [$inst getName]]
        set cell [[$inst getMaster] getName]
        if {![string match spare_* $name]} {
            lappend off_chain [list $name "$name ($cell)"]
            continue
        }
        set faults [spare_faults $inst]
        if {$faults eq {}} {
            incr spares
            if {[regexp {^spare_([^_]+)_} $name -> island]} {
                lappend islands $island
            }
            continue
        }
        lappend off_chain [list $name "$name ($cell), not an unclaimed spare, because [join $faults {, and }]"]
    }
    set island_count [llength [lsort -unique $islands]]
    puts [format "%s: %d unclaimed spare flop%s set apart, in %d island%s" $label \
        $spares [expr {$spares == 1 ? "" : "s"}] $island_count [expr {$island_count == 1 ? "" : "s"}]]

    # list the flops that hold state off the chains
    set off_chain [lsort -index 0 $off_chain]
    foreach entry [lrange $off_chain 0 49] {
        puts "$label: off chain: [lindex $entry 1]"
    }
    if {[llength $off_chain] > 50} {
        puts "$label: off chain: [expr {[llength $off_chain] - 50}] more not listed"
    }
    if {$off_chain ne {}} {
        set names {}
        foreach entry [lrange $off_chain 0 2] {
            lappend names [lindex $entry 0]
        }
        set more [expr {[llength $off_chain] > 3 ? ", ..." : ""}]
        error "$label: flops of $level on no chain that are not unclaimed spares: [llength $off_chain] ([join $names {, }]$more)"
    }
    return $spares
}
