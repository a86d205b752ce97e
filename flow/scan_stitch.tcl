# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]

# find a port by its plain name
proc find_port {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "scan stitch: no port $name"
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

# find the input port at the root of a clock pin
# The walk passes clock gates, buffers and inverters only, so a clock made
# by any other logic is reported as unknown.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [string map {\\ {}} [$bterm getName]]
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
    return unknown
}

# find the flops within a few gates before a data pin
proc flops_before {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return $found
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        return [list $inst]
    }
    if {[$master isBlock]} {
        return $found
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[flops_before $input [expr {$depth - 1}]]
        }
    }
    return $found
}

# give an output pin a net of its own if it has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# collect the scan flops and the reset synchronizer flops
set domain_of [dict create]
set asynchronous {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFFASRHQN* $master]} {
        dict set domain_of $inst [clock_root [$inst findITerm CLK]]
    }
    if {[string match DFFASRHQN* $master]} {
        lappend asynchronous $inst
    }
}

# check whether a flop loads a tie cell
proc loads_constant {inst} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver eq "NULL"} {
        return 0
    }
    return [string match TIE* [[[$driver getInst] getMaster] getName]]
}

# pair each reset synchronizer's first and second flop
# The first flop loads a constant, and the second takes the first one's
# output through an inverter at most. Any other asynchronous flop holds a
# handshake output that drops at once on reset, and gets a scan
# multiplexer of its own.
set elements {}
set seconds {}
foreach inst $asynchronous {
    set before [flops_before [$inst findITerm D] 2]
    if {[llength $before] == 1 && [lsearch -exact $asynchronous [lindex $before 0]] >= 0 && [loads_constant [lindex $before 0]]} {
        dict set seconds [lindex $before 0] $inst
    }
}
foreach inst $asynchronous {
    if {[dict exists $seconds $inst]} {
        lappend elements [list pair $inst [dict get $seconds $inst]]
    } elseif {[lsearch -exact [dict values $seconds] $inst] >= 0} {
        continue
    } elseif {[loads_constant $inst]} {
        error "scan stitch: reset synchronizer flop [$inst getName] has no partner"
    } else {
        lappend elements [list mux $inst $inst]
    }
}
foreach inst [dict keys $domain_of] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend elements [list flop $inst $inst]
    }
}

# mark the synchronizers' first stages, which may not end a chain
# A flop is one when a flop of another clock domain drives it within three
# gates.
set first_stage [dict create]
foreach element $elements {
    lassign $element kind inst
    if {$kind ne "flop"} {
        continue
    }
    foreach source [flops_before [$inst findITerm D] 3] {
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
            dict set first_stage $inst 1
        }
    }
}

# check that every domain has a chain
foreach element $elements {
    set domain [dict get $domain_of [lindex $element 1]]
    if {[lsearch -exact $scan_chains $domain] < 0} {
        error "scan stitch: no chain for clock domain $domain of [[lindex $element 1] getName]"
    }
}

# share the elements of each domain out among its chains by location
# Each chain takes an upright stripe of the die and runs through it in
# rows of two microns, west to east and back.
set chains [dict create]
foreach domain [lsort -unique $scan_chains] {
    set members {}
    foreach element $elements {
        set inst [lindex $element 1]
        if {[dict get $domain_of $inst] eq $domain} {
            lassign [$inst getLocation] x y
            lappend members [list $x $y $element]
        }
    }
    set indexes [lsearch -all -exact $scan_chains $domain]
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    set stripes [llength $indexes]
    set stripe 0
    foreach index $indexes {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set rows {}
        foreach member [lrange $members $first $last] {
            lassign $member x y element
            set row [expr {$y / (2 * $dbu)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend rows [list $row $key $element]
        }
        set order {}
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            lappend order [lindex $member 2]
        }
        dict set chains $index $order
        incr stripe
    }
}

# move a synchronizer's first stage off the end of each chain
dict for {index order} $chains {
    if {$order eq {}} {
        error "scan stitch: no flops for chain $index on [lindex $scan_chains $index]"
    }
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [dict exists $first_stage [lindex $order $end 1]]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan stitch: chain $index holds only synchronizer first stages"
    }
    set last [lindex $order $end]
    dict set chains $index [linsert [lreplace $order $end $end] end $last]
}

# connect the chains
# A reset synchronizer's first flop loads a constant while scan is off.
# Its scan input is a NAND (or AND) of scan_en and the chain, which gives
# that constant when scan_en is low.
set gates 0
set muxes 0
dict for {index order} $chains {
    set previous [[find_port "scan_in\[$index\]"] getNet]
    foreach element $order {
        lassign $element kind first second
        lassign [$first getLocation] x y
        if {$kind eq "flop"} {
            [$first findITerm SI] connect $previous
            set previous [output_net $first QN]
            continue
        }

        # put a multiplexer in front of an asynchronous handshake flop
        if {$kind eq "mux"} {
            set data [$first findITerm D]
            set functional [$data getNet]
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "[$first getName]_scan_inverter"]
            set gate [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "[$first getName]_scan_mux"]
            foreach cell [list $inverter $gate] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set enable_n [odb::dbNet_create $block "[$first getName]_scan_enable_n"]
            [$inverter findITerm A] connect $scan_enable
            [$inverter findITerm Y] connect $enable_n
            set gate_net [odb::dbNet_create $block "[$first getName]_scan_data"]
            $data disconnect
            $data connect $gate_net
            [$gate findITerm A1] connect $functional
            [$gate findITerm A2] connect $enable_n
            [$gate findITerm B1] connect $previous
            [$gate findITerm B2] connect $scan_enable
            [$gate findITerm Y] connect $gate_net
            incr muxes
            set previous [output_net $first QN]
            continue
        }
        set data [$first findITerm D]
        set driver [net_driver [$data getNet]]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {[string match TIEHI* $master]} {
            set cell NAND2xp5_ASAP7_75t_R
        } elseif {[string match TIELO* $master]} {
            set cell AND2x2_ASAP7_75t_R
        } else {
            error "scan stitch: reset synchronizer [$first getName] loads $master, not a constant"
        }
        set gate [odb::dbInst_create $block [$db findMaster $cell] "[$first getName]_scan_gate"]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block "[$first getName]_scan_data"]
        $data disconnect
        $data connect $gate_net
        [$gate findITerm Y] connect $gate_net
        [$gate findITerm A] connect $scan_enable
        [$gate findITerm B] connect $previous
        incr gates
        set previous [output_net $second QN]
    }

    # drive the scan output through a buffer of its own
    set port [find_port "scan_out\[$index\]"]
    set old_net [$port getNet]
    set name [$old_net getName]
    $port disconnect
    $old_net rename "${name}_unused"
    set out_net [odb::dbNet_create $block $name]
    $port connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    puts "scan stitch: chain $index on [lindex $scan_chains $index], [llength $order] elements"
}

# remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "scan stitch: [llength $elements] elements on [dict size $chains] chains, $gates reset synchronizer scan gates, $muxes handshake scan multiplexers"
