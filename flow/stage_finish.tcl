# Finishing stage

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set eco_ran 1
if {[info exists eco_script]} {
    source $eco_script
} elseif {[file exists $flow_dir/$level/eco.tcl]} {
    source $flow_dir/$level/eco.tcl
} else {
    set eco_ran 0
}

# time hold at the fast corner after the ECO's swaps and trims, and mend it
# A level's settings may ask for a margin; the ECO's own setup margin
# bounds what the repair may take from setup.
if {$eco_ran} {
    source $flow_dir/eco/hold_swap.tcl
    repair_hold_by_threshold [expr {[info exists finish_hold_margin] ? $finish_hold_margin : 0}] \
        [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
    file delete $build/finish_hold.odb
}
save_stage finish

# write the netlist without the cells that carry no logic
set physical_cells [list TAPCELL_ASAP7_75t_R]
foreach tag $vt_tags {
    lappend physical_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
write_verilog -remove_cells $physical_cells $build/finish.v
write_sdc $build/finish.sdc

# The stream tool reads the platform's technology file, whose LEF paths
# count from the DEF's folder. A copy with absolute paths keeps the vias.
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
    error "finish: no LEF list in the platform's technology file"
}
set technology [open $build/finish.lyt w]
puts -nonewline $technology $text
close $technology

# stream the GDS, with the cells as instances of the kit's layouts
# The SRAM has no layout in the kit, so its cell is allowed to stay empty.
set cell_gds [lmap tag $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ $tag _220121a.gds}]
lappend cell_gds {*}$block_gds
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set stream_log $build/reports/finish_stream.log
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build/finish.def] \
        -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=[file normalize $build/finish.gds] \
        -rd tech_file=[file normalize $build/finish.lyt] -rd layer_map= \
        -r [file dirname [file dirname $platform]]/util/def2stream.py >& $stream_log} result]} {
    error "finish: streaming failed, see $stream_log: $result"
}
set channel [open $stream_log]
set messages [read $channel]
close $channel
if {[regexp -line {^\[ERROR\].*} $messages fault]} {
    error "finish: $fault"
}
puts "finish: streamed $build/finish.gds"

# write the extracted parasitics for the hand-off
if {![extract_for_timing $build/finish.spef]} {
    puts "finish: no SPEF written, because the layout has shorts"
}

# report timing on extracted wires
set stage finish
source $flow_dir/report_timing.tcl
