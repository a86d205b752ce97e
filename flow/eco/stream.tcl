# GDS stream of a stage

# The platform's technology file counts its LEF paths from the DEF's
# folder, so the stream reads a copy with absolute paths. The SRAM has no
# layout in the kit, so its cell may stay empty.
proc stream_gds {name} {
    global build platform vt_tags block_lefs block_gds design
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
        error "$name: no LEF list in the platform's technology file"
    }
    set technology [open $build/$name.lyt w]
    puts -nonewline $technology $text
    close $technology

    set cell_gds [lmap tag $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ $tag _220121a.gds}]
    lappend cell_gds {*}$block_gds
    set ::env(GDS_ALLOW_EMPTY) {fake.*}
    set stream_log $build/reports/${name}_stream.log
    if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build/$name.def] \
            -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=[file normalize $build/$name.gds] \
            -rd tech_file=[file normalize $build/$name.lyt] -rd layer_map= \
            -r [file dirname [file dirname $platform]]/util/def2stream.py >& $stream_log} result]} {
        error "$name: streaming failed, see $stream_log: $result"
    }
    set channel [open $stream_log]
    set messages [read $channel]
    close $channel
    if {[regexp -line {^\[ERROR\].*} $messages fault]} {
        error "$name: $fault"
    }
    puts "$name: streamed $build/$name.gds"
}
