# Lane hold ECO stage

source [file join [file dirname [info script]] common.tcl]
foreach name {START_DATABASE PATCHED_NETLIST} {
    if {![info exists ::env($name)]} {
        error "lane hold: the environment variable $name is not set"
    }
}
set start_database $::env(START_DATABASE)
if {![file exists $start_database]} {
    error "lane hold: start database $start_database not found"
}

# read the routed 1.0 top at both corners
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $start_database
read_constraints
read_parasitic_model
set_propagated_clock [all_clocks]
source $flow_dir/$level/clock.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# time the start from the extraction of its finishing stage
# An extraction in this session would drop the router's patches, which the
# detailed router would then find as violations.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    set line [format "lane hold: %s setup worst slack %.1f ps at SS, hold worst slack %.1f ps at FF" \
        $label [worst_slack -max] [worst_slack -min]]
    puts $line
    return $line
}

set start_spef [file rootname $start_database].spef
if {![file exists $start_spef]} {
    error "lane hold: no extraction $start_spef of the start"
}
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
set summary [list [report_slack "1.0 layout,"]]

# apply the patch
# The fill is taken out here and put back after routing, so that the new
# cells find the gaps. Fillers carry no logic and the frozen table leaves
# them out.
remove_fillers
set start_names [dict create]
set start_nets {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] [[$inst getMaster] getName]
}
set start_count [dict size $start_names]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

# stop if a cell of the 1.0 layout has left its place
proc check_unmoved {step} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    if {$moved ne {}} {
        error "lane hold: [llength $moved] cells of the 1.0 layout moved in $step, among them [lrange $moved 0 4]"
    }
}
set start_nets [$block getNets]
source $flow_dir/$level/lane_hold.tcl

# keep every cell and net of the 1.0 layout out of the repairs
# Only the patch's cells and nets and the 1.0 nets whose pins it changed
# may be sized or buffered. The clock leaves that the new registers joined
# stay out too, so that no repair buffers a clock. The 1.0 cells are fixed
# in place, because repair_design moves cells to legalize its buffers.
set fixed {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
}
set clock_nets [lmap net [get_nets -of_objects [all_registers -clock_pins]] {get_full_name $net}]
set open_nets [dict create]
foreach net $changed_nets {
    if {[$net getName] ni $clock_nets && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set open_nets [$net getName] 1
    }
}
foreach net $start_nets {
    if {![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
puts "lane hold: [dict size $open_nets] nets of the 1.0 layout open to repair"

# put each new cell between the cells it joins
proc mean_location {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
foreach inst $new_cells {
    $inst setLocation {*}[mean_location [dict get $anchors $inst]]
    $inst setPlacementStatus PLACED
}

# place the new cells in the gaps of the fixed 1.0 layout
proc legalize {movable} {
    detailed_placement -max_displacement {20 4}
    puts "lane hold: [llength $movable] cells placed"
}

proc added_insts {} {
    global block start_names
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# route the patch globally and repair it
# The 1.0 routes stay; only the changed and new nets are routed again.
global_route -start_incremental
legalize $new_cells
estimate_parasitics -global_routing
lappend summary [report_slack "patched, on global routes,"]
repair_design
repair_timing -setup -skip_cell_moves -skip_last_gasp
repair_hold $hold_margin
set added [added_insts]
legalize $added
check_unmoved "the repairs"
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -guide_file $build/lane_hold.guide
estimate_parasitics -global_routing
lappend summary [report_slack "repaired, on global routes,"]

# route in detail, with up to two more calls while violations are left
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build/reports/lane_hold_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 -verbose 1
    set channel [open $build/reports/lane_hold_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "lane hold: $violations violations after detailed routing call $call"
    if {$violations == 0} break
}

# fill the rows again
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build/reports/lane_hold_legality.rpt

# release the marks, which no later step needs
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
run_hook lane_hold
save_stage lane_hold

# count what changed
# A cell of the 1.0 layout that changed its size or threshold is listed,
# and there should be none.
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] && [dict get $start_names $name] ne [[$inst getMaster] getName]} {
        puts "lane hold: $name changed from [dict get $start_names $name] to [[$inst getMaster] getName]"
        incr resized
    }
}
puts "lane hold: $resized cells of the 1.0 layout resized"
set added [added_insts]
set dbu [$block getDbUnitsPerMicron]
set count_by_master [dict create]
set channel [open $build/reports/lane_hold_added.rpt w]
set fill 0
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        incr fill
        continue
    }
    dict incr count_by_master $master
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} {
            lappend nets [[$pin getMTerm] getName]=[expr {[$pin getNet] eq "NULL" ? "none" : [[$pin getNet] getName]}]
        }
    }
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s at %.2f %.2f: %s" [$inst getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $nets]]
}
close $channel
puts "lane hold: [expr {[llength $added] - $fill}] cells added to the $start_count of the 1.0 layout, and $fill fillers"
dict for {master count} $count_by_master {
    puts "lane hold:   $count $master"
}

# stream the GDS as the finishing stage does
# The platform's technology file counts its LEF paths from the DEF's
# folder, so the stream reads a copy with absolute paths.
set technology [open $platform/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lefs {*}$block_lefs
set lef_entries [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $text $lef_entries text]} {
    error "lane hold: no LEF list in the platform's technology file"
}
set technology [open $build/lane_hold.lyt w]
puts -nonewline $technology $text
close $technology
set cell_gds [lmap tag $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ $tag _220121a.gds}]
lappend cell_gds {*}$block_gds
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set stream_log $build/reports/lane_hold_stream.log
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build/lane_hold.def] \
        -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=[file normalize $build/lane_hold.gds] \
        -rd tech_file=[file normalize $build/lane_hold.lyt] -rd layer_map= \
        -r [file dirname [file dirname $platform]]/util/def2stream.py >& $stream_log} result]} {
    error "lane hold: streaming failed, see $stream_log: $result"
}
set channel [open $stream_log]
set messages [read $channel]
close $channel
if {[regexp -line {^\[ERROR\].*} $messages fault]} {
    error "lane hold: $fault"
}
puts "lane hold: streamed $build/lane_hold.gds"

# write the netlist and the extracted parasitics, and report timing
set physical_cells [list TAPCELL_ASAP7_75t_R]
foreach tag $vt_tags {
    lappend physical_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
write_verilog -remove_cells $physical_cells $build/lane_hold.v
write_sdc $build/lane_hold.sdc
read_extraction $build/lane_hold.spef
lappend summary [report_slack "ECO layout, extracted,"]

# report the worst paths through the patch
set patch_pins [get_pins -of_objects [get_cells [lmap inst $new_cells {$inst getName}]] -filter "direction == output"]
tee -file $build/reports/lane_hold_patch_paths.rpt -quiet \
    [list report_checks -path_delay max -through $patch_pins -group_path_count 5 -fields {slew cap fanout} -digits 1]
tee -file $build/reports/lane_hold_patch_paths.rpt -append -quiet \
    [list report_checks -path_delay min -through $patch_pins -group_path_count 5 -digits 1]
set setup_path [lindex [find_timing_paths -path_delay max -through $patch_pins] 0]
set hold_path [lindex [find_timing_paths -path_delay min -through $patch_pins] 0]
lappend summary [format "lane hold: through the patch, setup worst slack %.1f ps at SS, hold worst slack %.1f ps at FF" \
    [get_property $setup_path slack] [get_property $hold_path slack]]
puts [lindex $summary end]
set channel [open $build/reports/lane_hold_summary.txt w]
puts $channel [join $summary \n]
close $channel
set stage lane_hold
source $flow_dir/report_timing.tcl
