# Routing with held wires

# The detailed router rewires the neighbours of the nets it routes, and
# neither FIXED wires nor dont_touch stop it. In a session read from a DEF,
# every net that must keep its wires is therefore made special, with its
# shapes as special wires, so that the router sees them as obstacles only.
# The routed nets are then copied into the DEF that the session started
# from, which keeps every other net exactly as it was.

# read a DEF's nets as a dictionary from name to the entry's text
proc read_def_nets {def} {
    set channel [open $def]
    set nets [dict create]
    set inside 0
    set name {}
    set entry {}
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^NETS \d+ ;} $line]} {
                set inside 1
            }
            continue
        }
        if {$line eq "END NETS"} {
            break
        }
        if {[regexp {^    - (\S+)} $line -> next]} {
            if {$name ne {}} {
                dict set nets $name $entry
            }
            set name $next
            set entry $line
        } else {
            append entry \n $line
        }
    }
    close $channel
    if {!$inside} {
        error "held wires: no NETS section in $def"
    }
    if {$name ne {}} {
        dict set nets $name $entry
    }
    return $nets
}

# turn every routed net but the named ones into a special net
proc hold_wires {route_names} {
    set block [ord::get_db_block]
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route_names [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        set rule [$net getNonDefaultRule]
        $net setSpecial
        incr held
        if {$wire eq "NULL"} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        set shape [odb::dbShape]
        while {[$walk next $shape]} {
            incr shapes
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                # every via of the kit and of the router is symmetric about its origin
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                # widen the wires of a net with a wider spacing rule, such as
                # the clock trunks, so that new wires keep that spacing
                # The widened shapes stay in this session and may touch
                # their neighbours, so only violations of routed nets count.
                set layer [$shape getTechLayer]
                set pad 0
                if {$rule ne "NULL" && [$layer getRoutingLevel] >= 4
                        && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
                    set pad [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
                }
                odb::dbSBox_create $special $layer [expr {[$shape xMin] - $pad}] [expr {[$shape yMin] - $pad}] \
                    [expr {[$shape xMax] + $pad}] [expr {[$shape yMax] + $pad}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    puts "held wires: $held nets held as special wiring, $shapes shapes"
}

# copy the routed nets and any new via of a routed DEF into the start DEF
proc splice_nets {start_def routed_def route_names out_def} {
    set routed [read_def_nets $routed_def]
    dict for {name -} $route_names {
        if {![dict exists $routed $name]} {
            error "held wires: $routed_def lacks the routed net $name"
        }
        if {![regexp {\+ ROUTED} [dict get $routed $name]]} {
            error "held wires: the net $name has no wires in $routed_def"
        }
    }

    # collect the via definitions of both
    set vias {}
    foreach def [list $start_def $routed_def] {
        set channel [open $def]
        set text [read $channel]
        close $channel
        set found [dict create]
        if {[regexp {\nVIAS \d+ ;\n(.*?)\nEND VIAS\n} $text -> body]} {
            foreach line [split $body \n] {
                if {[regexp {^\s+- (\S+)} $line -> via]} {
                    dict set found $via $line
                }
            }
        }
        lappend vias $found
        if {$def eq $start_def} {
            set start_text $text
        }
    }
    lassign $vias start_vias routed_vias
    if {[dict size $start_vias] == 0 && [dict size $routed_vias] > 0} {
        error "held wires: $start_def has no VIAS section to take the router's vias"
    }
    set added_vias {}
    dict for {via line} $routed_vias {
        if {![dict exists $start_vias $via]} {
            lappend added_vias $line
        }
    }

    # write the start DEF with the routed entries in place
    set out [open $out_def w]
    set section {}
    set skip 0
    foreach line [split [string trimright $start_text \n] \n] {
        if {[regexp {^VIAS (\d+) ;} $line -> count] && $added_vias ne {}} {
            puts $out "VIAS [expr {$count + [llength $added_vias]}] ;"
            foreach via $added_vias {
                puts $out $via
            }
            continue
        }
        if {[regexp {^NETS \d+ ;} $line]} {
            set section nets
        } elseif {$line eq "END NETS"} {
            set section {}
            set skip 0
        } elseif {$section eq "nets" && [regexp {^    - (\S+)} $line -> name]} {
            set skip [dict exists $route_names $name]
            if {$skip} {
                puts $out [dict get $routed $name]
                continue
            }
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $out
    puts "held wires: [dict size $route_names] routed nets and [llength $added_vias] new vias copied into $out_def"
}

# count the nets of a start DEF whose entries differ in another DEF
proc changed_nets {start_def final_def} {
    set start [read_def_nets $start_def]
    set final [read_def_nets $final_def]
    set changed {}
    dict for {name entry} $start {
        if {![dict exists $final $name] || [dict get $final $name] ne $entry} {
            lappend changed $name
        }
    }
    return $changed
}

# keep the block's properties, which a DEF does not carry
proc write_block_properties {file} {
    set channel [open $file w]
    foreach property [odb::dbProperty_getProperties [ord::get_db_block]] {
        puts $channel [list [$property getType] [$property getName] [$property getValue]]
    }
    close $channel
}

proc read_block_properties {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line type name value
        set kind [lindex {String Bool Int Double} $type]
        if {$kind eq {}} {
            error "held wires: property $name in $file has an unknown type $type"
        }
        odb::db${kind}Property_create $block $name $value
    }
    close $channel
}

# route the listed nets of a DEF with every other wire held
# Where left_file is given, nets still in violations after the calls are
# listed there, to be routed again alone, and the routing is kept.
proc route_held {input_def names_file output_def {left_file {}}} {
    global build max_routing_layer routing_adjustment
    read_libraries
    read_def $input_def
    read_parasitic_model
    set channel [open $names_file]
    set route_names [dict create]
    foreach name [split [string trim [read $channel]] \n] {
        dict set route_names $name 1
    }
    close $channel
    hold_wires $route_names
    dict for {net_name -} $route_names {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set name [file rootname [file tail $output_def]]
    set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
    global_route -allow_congestion -guide_file $build/$name.guide
    # A further call of the router goes on from its wires, so up to two
    # more are made while violations of the routed nets are left, each
    # after the wires of the nets in those violations are taken off, so
    # that they are routed afresh in their guides. On the 1.5 top one short
    # between two of them, on M6, was left after the first call, and
    # calls that went on from the wires kept it.
    set offending {}
    for {set call 1} {$call <= 3} {incr call} {
        foreach net_name $offending {
            set net [[ord::get_db_block] findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set offending {}
        detailed_route -output_drc $build/reports/${name}_drc.rpt \
            -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
            -droute_end_iter 64 -verbose 1
        set channel [open $build/reports/${name}_drc.rpt]
        set violations 0
        set others 0
        foreach line [split [read $channel] \n] {
            if {![regexp {^\s+srcs: (.*)$} $line -> sources]} continue
            set routed 0
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net_name] && [dict exists $route_names $net_name]} {
                    set routed 1
                }
            }
            if {$routed} {
                incr violations
                foreach source $sources {
                    if {[regexp {^net:(.*)$} $source -> net_name] && [dict exists $route_names $net_name]} {
                        lappend offending $net_name
                    }
                }
            } else {
                incr others
            }
        }
        close $channel
        set offending [lsort -unique $offending]
        puts "held wires: $violations violations on routed nets after call $call"
        if {$violations == 0} break
    }
    puts "held wires: $violations violations on routed nets, $others between held shapes alone"
    if {$violations > 0 && $left_file ne {}} {
        set channel [open $left_file w]
        puts $channel [join $offending \n]
        close $channel
        puts "held wires: [llength $offending] nets in violations listed in $left_file, to be routed again alone"
    } elseif {$violations > 0} {
        error "held wires: $violations violations of routed nets left after routing the nets of $names_file"
    }
    write_def $output_def
}

# open a spliced DEF as a stage, and write its views and reports
# Only the nets named in changes may differ from the start. With refill,
# the rows are filled again.
proc finish_held {stage spliced_def start_def changes refill} {
    global build vt_tags platform flow_dir
    set ::clock_tree_built 1
    read_libraries {slow fast}
    read_def $spliced_def
    read_constraints
    read_parasitic_model
    set_propagated_clock [all_clocks]
    read_block_properties $build/${stage}_properties.txt
    if {$refill} {
        set fillers {}
        foreach tag $vt_tags {
            lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
        }
        filler_placement $fillers
    }

    # join new cells to the rails
    # A database read from a DEF has no rules for the supplies.
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose -report_file_name $build/reports/${stage}_legality.rpt
    save_stage $stage

    # hold the start's other wires to what they were
    set changed [changed_nets $start_def $build/$stage.def]
    set unexpected {}
    foreach name $changed {
        if {$name ni $changes} {
            lappend unexpected $name
        }
    }
    if {$unexpected ne {}} {
        error "$stage: [llength $unexpected] nets of the start changed, among them [lrange $unexpected 0 4]"
    }
    puts "$stage: [llength $changed] nets of the start changed, all of them named"

    # write the netlist, the GDS and the parasitics
    set physical_cells [list TAPCELL_ASAP7_75t_R]
    foreach tag $vt_tags {
        lappend physical_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
    }
    write_verilog -remove_cells $physical_cells $build/$stage.v
    write_sdc $build/$stage.sdc
    stream_gds $stage
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$stage.spef
    }

    # report timing
    # Unclaimed spare flops are clocked by nothing, so their pins are left
    # out of the search for endpoints without a check.
    tee -quiet -variable listing {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $listing \n] {
        if {![regexp {^\s+(\S+)$} $line -> name] || [string match spare_* $name]} {
            continue
        }
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq {}} {
            set endpoint [get_ports -quiet $name]
        }
        if {$endpoint eq {} || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
            lappend open $name
        }
    }
    if {$open ne {}} {
        error "$stage: [llength $open] endpoints without a setup check, among them [lrange $open 0 4]"
    }
    set report $build/reports/${stage}_timing.rpt
    tee -file $report -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1}
    tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set summary [format "%s: setup worst slack %.1f ps at SS, hold worst slack %.1f ps at FF" \
        $stage [worst_slack -max] [worst_slack -min]]
    puts $summary
    set channel [open $report a]
    puts $channel $summary
    close $channel
}
