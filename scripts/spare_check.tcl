# Spare cell check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {SPARES_DB SPARES_AREA OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spares: the environment variable $name is not set"
    }
}
set database $::env(SPARES_DB)
set out $::env(OUT)

# limits
set distance_limit 30.0
set area_least 1.0
set area_most 3.0
set register_flops 8
set band_buffers 8
set band_gap_limit 27.0

# spare cells and their kinds
set spare_kinds {
    SDFHx1_ASAP7_75t_R  flop
    AO22x1_ASAP7_75t_R  ao22
    NOR2x1_ASAP7_75t_R  nor2
    NAND2x1_ASAP7_75t_R nand2
    INVx1_ASAP7_75t_R   inv
    AND2x2_ASAP7_75t_R  and2
    OR2x2_ASAP7_75t_R   or2
    AO21x1_ASAP7_75t_R  ao21
    OA21x2_ASAP7_75t_R  oa21
    BUFx2_ASAP7_75t_R   buf
    TIELOx1_ASAP7_75t_R tie
}

# least count of each kind in an island, flops being the island's own count
set island_mix {flop 2 ao22 flop nor2 flop nand2 2 inv 2 and2 1 or2 1 ao21 1 oa21 1 buf 2}

# read the claimed list of release 1.3
# The cells on it are judged by equivalence instead of the tie rule, and
# the minimums of 1.2 are then reported but not judged.
set claimed [dict create]
set reported {}
if {[info exists ::env(SPARES_CLAIMED)] && $::env(SPARES_CLAIMED) ne ""} {
    set claimed_file $::env(SPARES_CLAIMED)
    if {![file exists $claimed_file]} {
        error "spares: claimed list $claimed_file not found"
    }
    set channel [open $claimed_file]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq {} || [string match #* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+\s*$} $line -> name master x y]} {
            error "spares: cannot read line $number of $claimed_file: $line"
        }
        if {[dict exists $claimed $name]} {
            error "spares: $name is listed twice in $claimed_file"
        }
        dict set claimed $name [list $master $x $y]
    }
    if {[dict size $claimed] == 0} {
        error "spares: $claimed_file lists no claimed cell"
    }
    set reported {distance area mix registers band}
}

set passed {}
set failed {}
set shown {}

# record the outcome of one check
proc verdict {name ok detail} {
    global level passed failed reported shown
    if {$name in $reported} {
        lappend shown $name
        puts "spares $level $name: report $detail"
        return
    }
    if {$ok} {
        lappend passed $name
        puts "spares $level $name: PASS $detail"
    } else {
        lappend failed $name
        puts "spares $level $name: FAIL $detail"
    }
}

# strip the escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# list a few names of a longer list
proc some {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown " and [expr {[llength $names] - 5}] more"
    }
    return $shown
}

# centre of an instance in um
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# kind of a spare cell, from its master
proc kind_of {inst} {
    global spare_kinds
    set master_name [[$inst getMaster] getName]
    return [expr {[dict exists $spare_kinds $master_name] ? [dict get $spare_kinds $master_name] : "other"}]
}

# area of an instance's master in um2
proc master_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# count one kind in an island
proc kind_count {island kind} {
    global kinds
    set counts [dict get $kinds $island]
    return [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}

# mean centre of the logic cells whose names match a pattern: count, x, y
proc mean_centre {pattern} {
    global logic
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $logic {
        if {[string match $pattern [plain [$inst getName]]]} {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {0 0.0 0.0}
    }
    return [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# find the island centres and the kinds of their cells
# An island's centre is the mean of the centres of its cells other than
# the tie cells.
proc survey {islands} {
    global core
    set centres [dict create]
    set kinds [dict create]
    set ties [dict create]
    set unplaced {}
    set outside {}
    dict for {island insts} $islands {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        dict set kinds $island [dict create]
        dict set ties $island {}
        foreach inst $insts {
            set name [plain [$inst getName]]
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                lappend unplaced $name
            } elseif {![$core contains [[$inst getBBox] getBox]]} {
                lappend outside $name
            }
            set kind [kind_of $inst]
            dict update kinds $island counts {
                dict incr counts $kind
            }
            if {$kind eq "tie"} {
                dict lappend ties $island $inst
                continue
            }
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set centres $island [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    return [list $centres $kinds $ties $unplaced $outside]
}

# count a spare's inputs off the tie nets and see if its output has a load
# A tie net is one driven by a tie cell.
proc pin_use {inst} {
    set untied 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            set tied 0
            if {$net ne "NULL"} {
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                incr untied
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set loaded 1
        }
    }
    return [list $untied $loaded]
}

# name the changes that a set of spares can serve
# A register of N bits with its load enable takes N flops, N AO22 and one
# two-input gate more. AO21, AO22 and OA21 count as two-input gates, and
# buffering takes one buffer per net.
set gate_kinds {nand2 nor2 and2 or2 ao21 ao22 oa21}
proc serves {counts} {
    global gate_kinds
    set number [dict create]
    foreach kind [concat $gate_kinds flop inv buf] {
        dict set number $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    }
    set gates [tcl::mathop::+ {*}[lmap kind $gate_kinds {dict get $number $kind}]]
    set bits [expr {max(0, min([dict get $number flop], [dict get $number ao22], $gates - 1))}]
    return "a register of up to $bits bits with its load enable, a gate change of up to $gates two-input gates\
        and [dict get $number inv] inverters, or buffering of up to [dict get $number buf] nets"
}

# list the counts of the spare kinds other than ties
proc kind_list {counts} {
    global spare_kinds
    set parts {}
    foreach kind [lsort -unique [dict values $spare_kinds]] {
        if {$kind ne "tie"} {
            lappend parts "$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
        }
    }
    return [join $parts {, }]
}

# open the database
if {![file exists $database]} {
    error "spares: database $database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "spares: $level from $database"

# apply an edit of the test cases
if {[info exists ::env(SPARES_EDIT)] && $::env(SPARES_EDIT) ne ""} {
    puts "spares: edit from $::env(SPARES_EDIT)"
    source $::env(SPARES_EDIT)
}

# sort the instances
# Fillers, taps and decaps are physical only. Macros and partition
# instances are not cells. Every instance named spare_* is a spare, and
# those whose names break the convention fail the name check.
set partitions {}
set macros {}
set logic {}
set spares {}
set cell_area 0.0
set fill_count 0
set islands [dict create]
set misnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [plain [$inst getName]]
    if {[$master isBlock]} {
        if {$master_name eq "ord_port"} {
            lappend partitions $inst
        } else {
            lappend macros $inst
        }
        continue
    }
    if {[string match FILLER* $master_name]} {
        incr fill_count
        continue
    }
    set cell_area [expr {$cell_area + [master_area $inst]}]
    if {[string match spare_* $name]} {
        lappend spares $inst
        if {[regexp {^spare_(r([0-9]+)c([0-9]+))_([A-Za-z0-9_]+)$} $name -> island row column suffix]} {
            dict lappend islands $island $inst
        } else {
            lappend misnamed $name
        }
    } elseif {![regexp {^(TAPCELL|DECAP)} $master_name]} {
        lappend logic $inst
    }
}
puts "spares: [llength $spares] spare cells in [dict size $islands] islands, [llength $logic] logic cells,\
    $fill_count fillers, [llength $macros] macros, [llength $partitions] partition instances"
if {$spares eq {}} {
    puts "spares $level: FAIL no spare cells, no instance is named spare_*"
    error "spares: $level holds no spare cells"
}

# survey the islands
set core [$block getCoreArea]
lassign [survey $islands] centres kinds ties unplaced outside

# check the names against the cells and the island grid
# Rows count from the south and columns from the west within a row, so
# row means rise with the row number and centres run east with the column.
set problems {}
foreach inst $spares {
    set name [plain [$inst getName]]
    if {$name in $misnamed} {
        continue
    }
    set kind [kind_of $inst]
    if {$kind eq "other" || [regexp {_tielo[0-9]+$} $name] != ($kind eq "tie")} {
        lappend problems "$name is [[$inst getMaster] getName]"
    }
}
set rows [dict create]
dict for {island centre} $centres {
    regexp {^r([0-9]+)c([0-9]+)$} $island -> row column
    dict lappend rows [scan $row %d] [list [scan $column %d] {*}$centre $island]
}
set last_row {}
foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    if {$last_row ne {} && $mean <= [lindex $last_row 1]} {
        lappend problems [format "row %d has its mean at y %.1f um, south of row %d at %.1f" $row $mean {*}$last_row]
    }
    set last_row [list $row $mean]
    for {set index 1} {$index < [llength $members]} {incr index} {
        set west [lindex $members [expr {$index - 1}]]
        set east [lindex $members $index]
        if {[lindex $east 1] <= [lindex $west 1]} {
            lappend problems [format "%s at x %.1f um is not east of %s at %.1f" [lindex $east 3] [lindex $east 1] \
                [lindex $west 3] [lindex $west 1]]
        }
    }
}
set detail "[llength $spares] spare cells named spare_<island>_<cell> in [dict size $islands] islands"
if {$misnamed ne {}} {
    set detail "[llength $misnamed] names outside the convention: [some $misnamed]"
}
if {$problems ne {}} {
    append detail ", [llength $problems] problems: [some $problems]"
}
verdict names [expr {$misnamed eq {} && $problems eq {}}] $detail

# survey the spares left
# The claimed cells keep their place in the names check above, and every
# figure below counts the spares left.
set left $spares
set islands_left $islands
if {[dict size $claimed] > 0} {
    set left [lmap inst $spares {expr {[dict exists $claimed [plain [$inst getName]]] ? [continue] : $inst}}]
    set islands_left [dict map {island insts} $islands {
        lmap inst $insts {expr {[dict exists $claimed [plain [$inst getName]]] ? [continue] : $inst}}
    }]
    lassign [survey $islands_left] centres kinds
    puts "spares $level claimed: [expr {[llength $spares] - [llength $left]}] of [llength $spares] spare cells\
        claimed, the 1.2 minimums below count the [llength $left] left, ties included, and are not judged"
}

# measure each logic cell's distance to its nearest island
set worst -1.0
set worst_cell {}
set worst_island {}
set beyond 0
set centre_list [dict get $centres]
foreach inst $logic {
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_island {}
    foreach {island centre} $centre_list {
        lassign $centre island_x island_y
        set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_island $island
        }
    }
    if {$nearest > $distance_limit} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [plain [$inst getName]]
        set worst_island $nearest_island
    }
}
if {$logic eq {} || $centre_list eq {}} {
    verdict distance 0 "no logic cells or no island with cells other than ties to measure"
} elseif {$unplaced ne {} || $outside ne {}} {
    verdict distance 0 "[llength $unplaced] spare cells unplaced and [llength $outside] outside the core,\
        [some [concat $unplaced $outside]]"
} else {
    verdict distance [expr {$beyond == 0}] [format "worst logic cell %s at %.1f um from island %s, %d of %d cells\
        beyond %.0f um, |dx|+|dy| to the mean centre of an island's cells other than ties" \
        $worst_cell $worst $worst_island $beyond [llength $logic] $distance_limit]
}

# compare the area of the spares other than ties with the level's cell area
set spare_area 0.0
set tie_area 0.0
foreach inst $left {
    if {[kind_of $inst] eq "tie"} {
        set tie_area [expr {$tie_area + [master_area $inst]}]
    } else {
        set spare_area [expr {$spare_area + [master_area $inst]}]
    }
}
set figures $root/runs/signoff.csv
set row_name $::env(SPARES_AREA)
set reference {}
set reference_name "cell_area_um2 of $row_name"
set missing "no cell_area_um2 of $row_name in $figures"
if {$row_name eq "layout"} {
    # count the cells of the layout other than the spares
    # Taps, fillers and decaps count in neither, as in cell_area_um2.
    set missing "no cells other than spares in $database"
    if {$logic ne {}} {
        set reference 0.0
        foreach inst $logic {
            set reference [expr {$reference + [master_area $inst]}]
        }
    }
    set reference_name "cell area of the [llength $logic] cells other than spares"
} elseif {[file exists $figures]} {
    set channel [open $figures]
    foreach line [split [read $channel] \n] {
        lassign [split $line ,] name figure value
        if {$name eq $row_name && $figure eq "cell_area_um2" && [string is double -strict $value]} {
            set reference $value
        }
    }
    close $channel
}
if {$reference eq {}} {
    verdict area 0 $missing
} else {
    set share [expr {100.0 * $spare_area / $reference}]
    verdict area [expr {$share >= $area_least && $share <= $area_most}] \
        [format "%.2f um2 of spare cells other than ties, %.2f%% of %.2f um2 (%s), within %.0f to %.0f%%" \
            $spare_area $share $reference $reference_name $area_least $area_most]
}

# count the kinds in each island
set short {}
foreach island [dict keys $kinds] {
    set flops [kind_count $island flop]
    set missing {}
    foreach {kind least} $island_mix {
        if {$least eq "flop"} {
            set least $flops
        }
        set count [kind_count $island $kind]
        if {$count < $least} {
            lappend missing "$kind $count of $least"
        }
    }
    if {$missing ne {}} {
        lappend short "$island ([join $missing {, }])"
    }
}
verdict mix [expr {$short eq {}}] [expr {$short eq {} \
    ? "every island holds 2 flops or more, an AO22 and a NOR2 per flop, 2 NAND2, 2 INV, an AND2, an OR2, an AO21, an OA21 and 2 BUFx2" \
    : "[llength $short] of [dict size $kinds] islands short: [some $short]"}]

# check the top's register block and band
# The island nearest the register block is the nearest by |dx|+|dy| to
# the mean centre of the cells named u_regs*. The band's logic is that of
# the cells whose centres lie between the partitions' north edge and the
# SRAMs' south edge, and the gaps run from its west end through the
# centres of the band's islands to its east end.
if {$level eq "sitar_ord"} {
    lassign [mean_centre u_regs*] count regs_x regs_y
    if {$count == 0 || $centre_list eq {}} {
        verdict registers 0 "no cell named u_regs* or no island to measure"
    } else {
        set nearest Inf
        foreach {island centre} $centre_list {
            set distance [expr {abs([lindex $centre 0] - $regs_x) + abs([lindex $centre 1] - $regs_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set regs_island $island
            }
        }
        set flops [kind_count $regs_island flop]
        verdict registers [expr {$flops >= $register_flops}] \
            [format "island %s, %.1f um from the centroid (%.1f, %.1f) of %d u_regs cells, holds %d flops, at least %d" \
                $regs_island $nearest $regs_x $regs_y $count $flops $register_flops]
    }

    if {$partitions eq {} || $macros eq {}} {
        verdict band 0 "no partition instance or no SRAM to bound the band"
    } else {
        set north [tcl::mathfunc::max {*}[lmap inst $partitions {expr {[[$inst getBBox] yMax] / $dbu}}]]
        set south [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] / $dbu}}]]
        set band_x {}
        foreach inst $logic {
            lassign [centre $inst] x y
            if {$y >= $north && $y <= $south} {
                lappend band_x $x
            }
        }
        set band_islands {}
        foreach {island centre} $centre_list {
            lassign $centre x y
            if {$y >= $north && $y <= $south} {
                lappend band_islands [list $x $island]
            }
        }
        if {$band_x eq {} || $band_islands eq {}} {
            verdict band 0 [format "no logic or no island between y %.2f and %.2f um" $north $south]
        } else {
            set west [tcl::mathfunc::min {*}$band_x]
            set east [tcl::mathfunc::max {*}$band_x]
            set stops [list [list $west "the west end"]]
            lappend stops {*}[lsort -real -index 0 $band_islands]
            lappend stops [list $east "the east end"]
            set gap -1.0
            for {set index 1} {$index < [llength $stops]} {incr index} {
                set step [expr {[lindex $stops $index 0] - [lindex $stops $index-1 0]}]
                if {$step > $gap} {
                    set gap $step
                    set gap_from [lindex $stops $index-1 1]
                    set gap_to [lindex $stops $index 1]
                }
            }
            set few {}
            foreach member $band_islands {
                set buffers [kind_count [lindex $member 1] buf]
                if {$buffers < $band_buffers} {
                    lappend few "[lindex $member 1] ($buffers)"
                }
            }
            set detail [format "%d islands between y %.2f and %.2f um, logic from x %.1f to %.1f um, largest gap %.1f um\
                from %s to %s, at most %.0f" [llength $band_islands] $north $south $west $east $gap $gap_from $gap_to \
                $band_gap_limit]
            if {$few ne {}} {
                append detail ", [llength $few] with fewer than $band_buffers buffers: [some $few]"
            } else {
                append detail ", each with $band_buffers buffers or more"
            }
            verdict band [expr {$gap <= $band_gap_limit && $few eq {}}] $detail
        }
    }
}

# check the tie cells and spare pins
# Every input of a spare cell other than a tie must be on a net driven by
# a tie cell of its own island, and that net may reach nothing else. A
# spare output has no net or drives nothing.
set problems {}
set inputs 0
dict for {island insts} $islands {
    set tie_nets {}
    foreach inst [dict get $ties $island] {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL"} {
            lappend tie_nets [$net getName]
        }
    }
    if {[dict get $ties $island] eq {}} {
        lappend problems "$island has no tie cell"
    }
    foreach inst $insts {
        if {$inst in [dict get $ties $island]} {
            continue
        }
        set name [plain [$inst getName]]
        if {[dict exists $claimed $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                incr inputs
                if {$net eq "NULL"} {
                    lappend problems "$name/[$mterm getName] is unconnected"
                } elseif {[$net getName] ni $tie_nets} {
                    lappend problems "$name/[$mterm getName] is on [plain [$net getName]], no tie net of $island"
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend problems "$name/[$mterm getName] drives [plain [$net getName]]"
            }
        }
    }
    foreach net_name $tie_nets {
        set net [$block findNet $net_name]
        if {[llength [$net getBTerms]] > 0} {
            lappend problems "tie net [plain $net_name] reaches a port"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst in [dict get $ties $island]} {
                continue
            }
            if {$inst ni $insts || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend problems "tie net [plain $net_name] of $island reaches [plain [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
set tie_count [tcl::mathop::+ {*}[lmap {island insts} [dict get $ties] {llength $insts}]]
set aside [expr {[dict size $claimed] > 0 ? ", claimed cells aside" : ""}]
verdict ties [expr {$problems eq {}}] [expr {$problems eq {} \
    ? "$inputs spare inputs on $tie_count tie cells of their own islands, no spare output with a load$aside" \
    : "[llength $problems] problems: [some $problems]"}]

# check the claims against the database
# A claimed cell must be the listed spare at its listed centre, with an
# input off the tie nets and a load on its output. A spare that is not
# listed must keep every input tied and its output open.
if {[dict size $claimed] > 0} {
    set problems {}
    set flops 0
    dict for {name entry} $claimed {
        lassign $entry master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name is not in the database"
            continue
        }
        if {$inst ni $spares} {
            lappend problems "$name is not a spare cell"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name is [[$inst getMaster] getName], listed as $master"
        }
        lassign [centre $inst] centre_x centre_y
        if {abs($centre_x - $x) > 0.01 || abs($centre_y - $y) > 0.01} {
            lappend problems [format "%s is at (%.3f, %.3f), listed at (%.3f, %.3f)" $name $centre_x $centre_y $x $y]
        }
        lassign [pin_use $inst] untied loaded
        if {$untied == 0} {
            lappend problems "$name is claimed but still tied"
        }
        if {!$loaded} {
            lappend problems "$name is claimed but its output drives nothing"
        }
        if {[kind_of $inst] eq "flop"} {
            incr flops
        }
    }
    set unclaimed 0
    foreach inst $spares {
        set name [plain [$inst getName]]
        if {[dict exists $claimed $name] || [kind_of $inst] eq "tie"} {
            continue
        }
        incr unclaimed
        lassign [pin_use $inst] untied loaded
        if {$untied > 0 || $loaded} {
            lappend problems "$name is connected but not claimed"
        }
    }
    verdict claims [expr {$problems eq {}}] [expr {$problems eq {} \
        ? "[dict size $claimed] claimed cells ([expr {[dict size $claimed] - $flops}] logic cells, $flops flops)\
            connected as listed in [file tail $claimed_file], $unclaimed other spares tied and open" \
        : "[llength $problems] problems: [some $problems]"}]
}

# order the islands by row, then column
set order [lsort -command {apply {{a b} {
    regexp {^r([0-9]+)c([0-9]+)$} $a -> row_a column_a
    regexp {^r([0-9]+)c([0-9]+)$} $b -> row_b column_b
    set rows [expr {[scan $row_a %d] - [scan $row_b %d]}]
    return [expr {$rows != 0 ? $rows : [scan $column_a %d] - [scan $column_b %d]}]
}}} [dict keys $islands]]

# report the spares left by island
# Distances run from an island's centre to the mean centres of the
# register block (u_regs*) and of the miss counters (u_regs.miss_count*).
if {[dict size $claimed] > 0} {
    lassign [mean_centre u_regs*] regs_count regs_x regs_y
    lassign [mean_centre u_regs.miss_count*] counter_count counter_x counter_y
    if {$regs_count == 0 || $counter_count == 0} {
        verdict left 0 "no cell named u_regs* or u_regs.miss_count* to measure the islands from"
    } else {
        set total [dict create]
        foreach island $order {
            set counts [dict get $kinds $island]
            dict for {kind count} $counts {
                dict incr total $kind $count
            }
            set cells [llength [lmap inst [dict get $islands $island] {expr {[kind_of $inst] eq "tie" ? [continue] : 1}}]]
            set cells_left [llength [lmap inst [dict get $islands_left $island] {expr {[kind_of $inst] eq "tie" ? [continue] : 1}}]]
            if {[dict exists $centres $island]} {
                lassign [dict get $centres $island] x y
                set where [format "%.1f um from the register block and %.1f um from the miss counters" \
                    [expr {abs($x - $regs_x) + abs($y - $regs_y)}] [expr {abs($x - $counter_x) + abs($y - $counter_y)}]]
            } else {
                set where "no cell left to place it"
            }
            puts "spares $level island $island: report $cells_left of $cells cells left ([kind_list $counts]), $where,\
                serves [serves $counts]"
        }
        set cells_left [llength [lmap inst $left {expr {[kind_of $inst] eq "tie" ? [continue] : 1}}]]
        puts "spares $level left: report $cells_left of [expr {$cells_left + [dict size $claimed]}] spare cells\
            left, ties aside ([kind_list $total])"

        # sum up the spares near the register block
        set near [dict create]
        set near_islands [dict create]
        dict for {island insts} $islands_left {
            foreach inst $insts {
                lassign [centre $inst] x y
                if {[kind_of $inst] ne "tie" && abs($x - $regs_x) + abs($y - $regs_y) <= $distance_limit} {
                    dict incr near [kind_of $inst]
                    dict set near_islands $island 1
                }
            }
        }
        set near_count [tcl::mathop::+ 0 {*}[dict values $near]]
        puts [format "spares %s register block: report centre (%.1f, %.1f) of %d u_regs cells, %d spare cells left within\
            %.0f um in %d islands (%s), serves %s" $level $regs_x $regs_y $regs_count $near_count $distance_limit \
            [dict size $near_islands] [kind_list $near] [serves $near]]
        puts [format "spares %s miss counters: report centre (%.1f, %.1f) of %d u_regs.miss_count cells" \
            $level $counter_x $counter_y $counter_count]
    }
}

# report the utilization with and without the spares
# Standard cells other than fillers count over the core less the macros
# and partition instances. Taps count as cells.
set free [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
foreach inst [concat $macros $partitions] {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
        set free [expr {$free - $width * double($height) / $dbu / $dbu}]
    }
}
set all_spares [expr {$spare_area + $tie_area}]
puts [format "spares %s utilization: %.2f%% with the spares, %.2f%% without, over %.1f um2 of core outside macros and\
    partitions (no limit)" $level [expr {100 * $cell_area / $free}] [expr {100 * ($cell_area - $all_spares) / $free}] $free]

# count the spares by cell
set by_master [dict create]
foreach inst $spares {
    dict incr by_master [[$inst getMaster] getName]
}
set counts [lmap master [lsort [dict keys $by_master]] {
    format "%s %d" [regsub {_ASAP7_75t_R$} $master {}] [dict get $by_master $master]
}]
puts "spares $level cells: [dict size $islands] islands, [llength $spares] spare cells: [join $counts {, }]"

# write the list of the spares left, by island, then instance
file mkdir $out
set list_file $out/${level}_spares.txt
set listed 0
set channel [open $list_file w]
foreach island $order {
    set names [dict create]
    foreach inst [dict get $islands_left $island] {
        dict set names [plain [$inst getName]] $inst
    }
    foreach name [lsort -dictionary [dict keys $names]] {
        set inst [dict get $names $name]
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %s %.3f %.3f" $island $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr listed
    }
}
close $channel
puts "spares: list of $listed spare cells in $list_file"

# sum up
if {$failed ne {}} {
    puts "spares $level: FAIL ([join $failed {, }])"
    error "spares: $level failed [llength $failed] of [expr {[llength $passed] + [llength $failed]}] checks"
}
if {$shown ne {}} {
    puts "spares $level: PASS ([llength $passed] checks, [llength $shown] reported)"
} else {
    puts "spares $level: PASS ([llength $passed] checks)"
}
