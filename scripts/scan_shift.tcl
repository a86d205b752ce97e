# Scan chain trace

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] scan_spares.tcl]

foreach name {STAGE OUT CLOCKS RESETS} {
    if {![info exists ::env($name)]} {
        error "scan trace: the environment variable $name is not set"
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
    error "scan trace: database $database not found; run the $stage stage of $level first"
}
read_libraries
read_db $database
set block [ord::get_db_block]
puts "scan trace: $level after $stage"

# apply an edit of the test cases
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    puts "scan trace: edit from $::env(SCAN_EDIT)"
    source $::env(SCAN_EDIT)
}

# read the chains of the partition
# Each line gives a chain, its flops and its inversions modulo 2.
set partition_chains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "ord_port"} {
        if {![info exists ::env(PARTITION_CHAINS)] || ![file exists $::env(PARTITION_CHAINS)]} {
            error "scan trace: $level holds ord_port, but PARTITION_CHAINS names no chain table of it"
        }
        set channel [open $::env(PARTITION_CHAINS)]
        foreach line [split [string trim [read $channel]] \n] {
            if {![regexp {^(\d+) (\d+) ([01])$} $line -> index length invert]} {
                error "scan trace: cannot read '$line' in $::env(PARTITION_CHAINS)"
            }
            dict set partition_chains $index [list $length $invert]
        }
        close $channel
        break
    }
}

# find the next element of a chain from a net
# The walk passes buffers, inverters and the stitched reset synchronizer
# gates. Each candidate is a list of the kind, the pin and the inversions
# up to it.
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
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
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
            incr level_flops [lindex $chain 0]
        }
    }
}

# trace each chain from its scan input
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
        lappend scan_ports [list $index $bterm]
    }
}
if {$scan_ports eq {}} {
    error "scan trace: $level has no scan_in port"
}
set chains {}
set traced_flops 0
array unset chained
foreach entry [lsort -integer -index 0 $scan_ports] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set length 0
    set invert 0
    set blocks {}
    array unset seen
    while 1 {
        if {$net eq "NULL"} {
            error "scan trace: chain $index breaks after $length flops at a pin without a net"
        }
        array unset visited
        set found [next_elements $net $invert visited]
        if {[llength $found] != 1} {
            set names {}
            foreach item $found {
                lassign $item kind pin
                lappend names [expr {$kind eq "port" ? "scan_out\[$pin\]" : "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"}]
            }
            error "scan trace: chain $index reaches [llength $found] elements after $length flops at net [plain [$net getName]] ([join $names {, }])"
        }
        lassign [lindex $found 0] kind pin invert
        if {$kind eq "port"} {
            if {$pin != $index} {
                error "scan trace: chain $index ends at scan_out\[$pin\]"
            }
            break
        }
        set inst [$pin getInst]
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> inner
            if {![dict exists $partition_chains $inner]} {
                error "scan trace: chain $index enters [plain [$inst getName]] at chain $inner, which the partition's table lacks"
            }
            lassign [dict get $partition_chains $inner] inner_length inner_invert
            incr length $inner_length
            set invert [expr {$invert ^ $inner_invert}]
            lappend blocks "[plain [$inst getName]] chain $inner"
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            continue
        }

        # every flop of the kit here gives only QN
        if {[info exists seen($inst)]} {
            error "scan trace: chain $index loops back to [plain [$inst getName]]"
        }
        set seen($inst) 1
        set chained($inst) 1
        incr length
        set invert [expr {!$invert}]
        set net [[$inst findITerm QN] getNet]
    }
    incr traced_flops $length
    set through [expr {$blocks eq {} ? "" : ", through [join $blocks {, }]"}]
    puts [format "scan trace: chain %d, %d flops, %s%s" $index $length \
        [expr {$invert ? "inverted" : "not inverted"}] $through]
    lappend chains [list $index $length $invert]
}

# set apart the unclaimed spare flops
set off_chain {}
foreach inst $level_cells {
    if {![info exists chained($inst)]} {
        lappend off_chain $inst
    }
}
set spares [set_apart_spares "scan trace" $level $off_chain]
set state_flops [expr {$level_flops - $spares}]
if {$traced_flops != $state_flops} {
    error "scan trace: the chains hold $traced_flops flops, but $level has $state_flops that hold state"
}
puts "scan trace: [llength $chains] chains hold all $state_flops flops of $level that hold state"

# write the chain table for the level above
set channel [open $out/chains.txt w]
foreach chain $chains {
    puts $channel [join $chain " "]
}
close $channel

# write the chain parameters for the bench
set lengths {}
set inverts {}
set longest 0
foreach chain $chains {
    lassign $chain index length invert
    lappend lengths $length
    lappend inverts "1'b$invert"
    set longest [expr {max($longest, $length)}]
}
set channel [open $out/scan_chains.svh w]
puts $channel "localparam string LEVEL = \"$level\";"
puts $channel "localparam int CHAINS = [llength $chains];"
puts $channel "localparam int LONGEST = $longest;"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
close $channel

# write the harness that holds the level in shift mode
# Clocks take the bench's clock, resets are held inactive and every other
# input is 0. Outputs other than the chains are left open.
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain [$bterm getName]]
    set bit 0
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
    } else {
        set width 1
    }
    if {[dict exists $ports $name]} {
        set width [expr {max($width, [lindex [dict get $ports $name] 1])}]
    }
    dict set ports $name [list [$bterm getIoType] $width]
}
set connections {}
dict for {name port} $ports {
    lassign $port direction width
    if {$name in {test_mode scan_en scan_in scan_out}} {
        set value $name
    } elseif {$name in $::env(CLOCKS)} {
        set value clock
    } elseif {$name in $::env(RESETS)} {
        set value "1'b1"
    } elseif {$direction eq "INPUT"} {
        set value "$width'd0"
    } else {
        set value ""
    }
    lappend connections "    .$name\($value\)"
}
foreach name [concat $::env(CLOCKS) $::env(RESETS)] {
    if {![dict exists $ports $name]} {
        error "scan trace: $level has no port $name"
    }
}
set channel [open $out/scan_harness.sv w]
puts $channel "module scan_harness ("
puts $channel "  input  logic clock,"
puts $channel "  input  logic test_mode,"
puts $channel "  input  logic scan_en,"
puts $channel "  input  logic \[[llength $chains]-1:0\] scan_in,"
puts $channel "  output logic \[[llength $chains]-1:0\] scan_out"
puts $channel ");"
puts $channel "  $level dut ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

# write the netlist without cells that have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "scan trace: wrote $out/netlist.v, $out/scan_harness.sv and $out/scan_chains.svh"
