# Clock tree picture

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] picture_window.tcl]

set stage finish
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
set image $build/reports/${level}_clock_$stage.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}
set def $build/$stage.def
if {![file exists $def]} {
    error "clock picture: $def not found"
}

# read the routed layout
puts "clock picture: reading $def"
read_libraries
read_def $def
set block [ord::get_db_block]

# find the nets of the clock trees
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
if {$clock_nets eq {}} {
    error "clock picture: $stage has no clock nets, so no tree to draw"
}

# the clock pins of some instances, as INSTANCE/PIN names
proc clock_sinks {insts} {
    set sinks [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                dict set sinks [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    return $sinks
}

# the instance that drives a clock net, or nothing at a port
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# the output net of a cell of the tree, or nothing for a sink
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $net
        }
    }
    return {}
}

# whether a clock net reaches no sink outside a set
proc serves_only {net sinks} {
    global served
    set key [$net getName]
    if {[dict exists $served $key]} {
        return [dict get $served $key]
    }
    set only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $sinks [$inst getName]/[[$iterm getMTerm] getName]]} continue
        set output [tree_output $inst]
        if {$output eq {} || ![serves_only $output $sinks]} {
            set only 0
            break
        }
    }
    dict set served $key $only
    return $only
}

# the branch of the tree that serves a set of sinks alone
# Each sink's net is followed up towards the root while it reaches no other
# sink, so a tap and its delay buffers come out with the group they serve.
proc own_branch {sinks} {
    global served block
    set served [dict create]
    set nets [dict create]
    set cells [dict create]
    dict for {sink unused} $sinks {
        lassign [split $sink /] name pin
        set net [[[$block findInst $name] findITerm $pin] getNet]
        while {$net ne {} && ![dict exists $nets [$net getName]] && [serves_only $net $sinks]} {
            dict set nets [$net getName] 1
            set driver [clock_driver $net]
            if {$driver eq {}} break
            dict set cells [$driver getName] 1
            set net {}
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
                    set net $input
                }
            }
        }
    }
    return [list [dict keys $nets] [dict keys $cells]]
}

# find the groups
set srams {}
set partitions {}
set board {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend srams $inst
    } elseif {$master eq "ord_port"} {
        lappend partitions $inst
    } elseif {[string match {u_scoreboard.count*} [$inst getName]] || [string match {u_scoreboard.departed*} [$inst getName]]} {
        lappend board $inst
    }
}
if {[llength $srams] != 16 || [llength $partitions] != 4 || $board eq {}} {
    error "clock picture: found [llength $srams] SRAMs, [llength $partitions] partitions and [llength $board] scoreboard registers"
}
set partition_sinks [dict create]
foreach inst $partitions {
    dict set partition_sinks [$inst getName]/core_clk 1
}
set groups [list \
    sram [clock_sinks $srams] \
    partition $partition_sinks \
    scoreboard [clock_sinks $board]]

# highlight colours of the renderer's groups
set colours {sram {0 green} partition {1 yellow} scoreboard {3 magenta} tree {7 blue}}

# collect what each group draws
set drawn [dict create]
set grouped [dict create]
foreach {group sinks} $groups {
    lassign [own_branch $sinks] nets cells
    dict set drawn $group [list $nets $cells]
    foreach name [concat $nets $cells] {
        dict set grouped $name 1
    }
    puts "clock picture: $group has [dict size $sinks] clock pins, [llength $cells] cells and [llength $nets] nets of its own"
}
set tree_nets {}
set tree_cells {}
foreach net $clock_nets {
    if {[dict exists $grouped [$net getName]]} continue
    lappend tree_nets [$net getName]
    set driver [clock_driver $net]
    if {$driver ne {} && ![dict exists $grouped [$driver getName]]} {
        lappend tree_cells [$driver getName]
    }
}
dict set drawn tree [list $tree_nets $tree_cells]
puts "clock picture: the rest of the trees has [llength $tree_cells] cells and [llength $tree_nets] nets"

# draw the picture in the renderer's own window
proc draw_picture {} {
    global drawn colours srams board partitions block image level stage picture_pixels
    gui::clear_highlights -1
    gui::clear_selections
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # mark each group
    dict for {group entry} $drawn {
        lassign $entry nets cells
        set index [lindex [dict get $colours $group] 0]
        foreach net $nets {
            gui::highlight_net $net $index
        }
        foreach cell $cells {
            gui::highlight_inst $cell $index
        }
    }
    foreach inst $srams {
        gui::highlight_inst [$inst getName] 5
    }
    foreach inst $board {
        gui::highlight_inst [$inst getName] 3
    }

    # name the partition clock pins and the colours
    foreach inst $partitions {
        set box [[$inst findITerm core_clk] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        gui::add_label [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 3}] \
            "[$inst getName]/core_clk" "top center" yellow 12
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[$die xMin] / double($dbu) + 20}]
    set y [expr {[$die yMin] / double($dbu) + 60}]
    foreach {group text} {sram "SRAM clock taps, macros in dark green" partition "partition clock taps" \
            scoreboard "scoreboard registers and branch" tree "clock buffers and nets"} {
        gui::add_label $x $y $text "left center" [lindex [dict get $colours $group] 1] 14
        set y [expr {$y - 8}]
    }

    # save it about as wide as the level's own pictures
    gui::fit
    set width [expr {double([$die dx]) / $dbu}]
    save_image -resolution [expr {$width / $picture_pixels}] $image
}
draw_in_window {clock picture} draw_picture $image
puts "clock picture of $level after $stage in $image"
