# Scan chains in shift order

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] scan_spares.tcl]

foreach name {STAGE OUT} {
    if {![info exists ::env($name)]} {
        error "scan chains: the environment variable $name is not set"
    }
}
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out

# strip the escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# open the stage
set database $build/$stage.odb
if {![file exists $database]} {
    error "scan chains: database $database not found; run the $stage stage of $level first"
}
read_db $database
set block [ord::get_db_block]
puts "scan chains: $level after $stage"
foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} {
        error "scan chains: $level has no port $port"
    }
}

# read the chains of the partition
# Each chain is a header line, one line a flop and an end line.
set partition_chains [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ord_port"} {
        continue
    }
    if {![info exists ::env(PARTITION_SCAN_CHAINS)] || ![file exists $::env(PARTITION_SCAN_CHAINS)]} {
        error "scan chains: $level holds ord_port, but PARTITION_SCAN_CHAINS names no chain file of it"
    }
    set file $::env(PARTITION_SCAN_CHAINS)
    set channel [open $file]
    set number 0
    set chain {}
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^#} $line]} {
            continue
        }
        if {[regexp {^chain (\d+) clock (\S+) scan_in \S+ scan_out \S+ enable scan_en length (\d+) inverted ([01])$} $line -> index clock length invert]} {
            set chain $index
            dict set partition_chains $index [dict create clock $clock length $length invert $invert flops {}]
        } elseif {$chain ne {} && [regexp {^flop (\d+) ([01]) (\S+) (\S+) (\S+)$} $line -> position invert name cell pin]} {
            dict with partition_chains $chain {
                if {$position != [llength $flops] + 1} {
                    error "scan chains: flop $position out of order at line $number of $file"
                }
                lappend flops [list $invert $name $cell $pin]
            }
        } elseif {$chain ne {} && $line eq "end"} {
            if {[llength [dict get $partition_chains $chain flops]] != [dict get $partition_chains $chain length]} {
                error "scan chains: chain $chain of $file lists fewer or more flops than its length"
            }
            set chain {}
        } else {
            error "scan chains: cannot read line $number of $file: $line"
        }
    }
    close $channel
    if {$chain ne {} || [dict size $partition_chains] == 0} {
        error "scan chains: $file ends inside a chain or holds none"
    }
    break
}

# find the output that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# find the input port at the root of a clock net
# The walk passes clock gates, buffers and inverters only.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan chains: a clock net reaches no input port through buffers and clock gates"
}

# find the next element of a chain from a net
# The walk passes buffers, inverters, the stitched reset synchronizer
# gates and the handshake flops' scan multiplexers. Each candidate is a
# list of the kind, the pin and the inversions up to it.
proc next_elements {net invert visited_name} {
    upvar 1 $visited_name visited
    set found {}
    if {[info exists visited([$net getName])]} {
        return $found
    }
    set visited([$net getName]) 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
            lappend found [list port $index $invert]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend found [list block $iterm $invert]
            }
        } elseif {[regexp {^SDF[HL]x} $master]} {
            if {$pin eq "SI"} {
                lappend found [list flop $iterm $invert]
            }
        } elseif {[regexp {^DFFASRHQN} $master]} {
            if {$pin eq "D"} {
                lappend found [list flop $iterm $invert]
            }
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_elements $output $invert visited]
            }
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_elements $output [expr {!$invert}] visited]
            }
        } elseif {[string match *_scan_mux [plain [$inst getName]]] && $pin eq "B1"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_elements $output $invert visited]
            }
        } elseif {[string match *_scan_gate [plain [$inst getName]]] && $pin eq "B"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_elements $output [expr {$invert ^ [string match NAND* $master]}] visited]
            }
        }
    }
    return $found
}

# count the flops of the level
set level_flops 0
set level_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        incr level_flops
        lappend level_cells $inst
    } elseif {[$master isBlock] && [$master getName] eq "ord_port"} {
        dict for {index chain} $partition_chains {
            incr level_flops [dict get $chain length]
        }
    }
}

# trace each chain from its scan input
# Each flop is listed with the inversion between the scan input port and
# its own scan input, since every scan flop of the kit gives only QN.
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
        lappend scan_ports [list $index $bterm]
    }
}
if {$scan_ports eq {}} {
    error "scan chains: $level has no scan_in port"
}
set chains {}
set traced_flops 0
array unset chained
foreach entry [lsort -integer -index 0 $scan_ports] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set invert 0
    set flops {}
    set clocks {}
    array unset seen
    while 1 {
        if {$net eq "NULL"} {
            error "scan chains: chain $index breaks after [llength $flops] flops at a pin without a net"
        }
        array unset visited
        set found [next_elements $net $invert visited]
        if {[llength $found] != 1} {
            error "scan chains: chain $index reaches [llength $found] elements after [llength $flops] flops at net [plain [$net getName]]"
        }
        lassign [lindex $found 0] kind pin invert
        if {$kind eq "port"} {
            if {$pin != $index} {
                error "scan chains: chain $index ends at scan_out\[$pin\]"
            }
            break
        }
        set inst [$pin getInst]
        set name [plain [$inst getName]]
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> inner
            if {![dict exists $partition_chains $inner]} {
                error "scan chains: chain $index enters $name at chain $inner, which the partition's file lacks"
            }
            set inner_chain [dict get $partition_chains $inner]
            foreach flop [dict get $inner_chain flops] {
                lassign $flop inner_invert inner_name cell scan_pin
                lappend flops [list [expr {$invert ^ $inner_invert}] $name/$inner_name $cell $scan_pin]
            }
            lappend clocks [clock_root [[$inst findITerm [dict get $inner_chain clock]] getNet]]
            set invert [expr {$invert ^ [dict get $inner_chain invert]}]
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            continue
        }
        if {[info exists seen($inst)]} {
            error "scan chains: chain $index loops back to $name"
        }
        set seen($inst) 1
        set chained($inst) 1
        lappend flops [list $invert $name [[$inst getMaster] getName] [[$pin getMTerm] getName]]
        lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
        set invert [expr {!$invert}]
        set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "scan chains: chain $index runs on [llength $clocks] clocks ([join $clocks {, }]), not one"
    }
    incr traced_flops [llength $flops]
    lappend chains [list $index [lindex $clocks 0] $invert $flops]
    puts [format "scan chains: chain %d on %s, %d flops, %s" $index [lindex $clocks 0] [llength $flops] \
        [expr {$invert ? "inverted" : "not inverted"}]]
}

# set apart the unclaimed spare flops
set off_chain {}
foreach inst $level_cells {
    if {![info exists chained($inst)]} {
        lappend off_chain $inst
    }
}
set spares [set_apart_spares "scan chains" $level $off_chain]
set state_flops [expr {$level_flops - $spares}]
if {$traced_flops != $state_flops} {
    error "scan chains: the chains hold $traced_flops flops, but $level has $state_flops that hold state"
}

# write the chains
set channel [open $out/${level}_scan_chains.txt w]
puts $channel "# $level scan chains in shift order, from scan input to scan output"
puts $channel "# Shift with test_mode and scan_en at 1. Each chain shifts on the rising edge of its clock port."
puts $channel "# A flop line gives its place from the scan input, the inversion between the scan input"
puts $channel "# port and its own scan input pin, its instance in the netlist, its cell and that pin."
foreach chain $chains {
    lassign $chain index clock invert flops
    puts $channel "chain $index clock $clock scan_in scan_in\[$index\] scan_out scan_out\[$index\] enable scan_en length [llength $flops] inverted $invert"
    set position 0
    foreach flop $flops {
        puts $channel "flop [incr position] [join $flop { }]"
    }
    puts $channel "end"
}
close $channel
puts "scan chains: [llength $chains] chains hold all $state_flops flops of $level that hold state, written to $out/${level}_scan_chains.txt"
