# Layout flow common settings

foreach name {LEVEL BUILD} {
    if {![info exists ::env($name)]} {
        error "the environment variable $name is not set"
    }
}
set level $::env(LEVEL)
set build $::env(BUILD)
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
} else {
    error "neither PLATFORM_DIR nor FLOW_HOME is set, so the kit cannot be found"
}
if {![file isdirectory $flow_dir/$level]} {
    error "no settings for level $level under $flow_dir"
}
file mkdir $build $build/reports
set_thread_count $threads

source $flow_dir/$level/setup.tcl

# apply a speed grade's settings over the level's own
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
    puts "settings of the grade from $::env(GRADE_SETTINGS)"
}

# copy each signal pin's layer and rectangle from a kept layout's DEF
# The pin placer spreads pins by the netlist's connections, so another
# netlist of the same ports would move them.
proc copy_kept_pins {def} {
    set block [ord::get_db_block]
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "floorplan: no PINS section in $def"
    }
    set copied 0
    foreach entry [lrange [split [string range $text $start $end] ";"] 0 end-1] {
        if {![regexp {^\s*(?:PINS \d+\s*)?- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            if {[string match "*USE SIGNAL*" $entry]} {
                error "floorplan: cannot read the pin entry [string trim $entry] of $def"
            }
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $name of $def is no port of [$block getName]"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$copied != $ports} {
        error "floorplan: $copied pins copied from $def for $ports ports"
    }
    puts "floorplan: $copied pins copied from $def"
}

# read the kit's views, at the slow corner unless other corners are named
# A block view named with CORNER in its file name is read for each corner.
# The fast RVT corner has a second, later SIMPLE library, which is left out
# to match the platform's list.
proc read_libraries {{corners slow}} {
    global platform vt_tags block_lefs block_libs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach view $block_lefs {
        read_lef $view
    }
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set where [expr {$several ? [list -corner $corner] : {}}]
        set kit_corner [dict get {slow SS typical TT fast FF} $corner]
        foreach tag $vt_tags {
            set vt [dict get {R RVT L LVT SL SLVT} $tag]
            set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]
            foreach library [lsort [lsearch -all -inline -not $libraries *_250407.*]] {
                read_liberty {*}$where $library
            }
        }
        foreach library $block_libs {
            read_liberty {*}$where [string map [list CORNER $corner] $library]
        }
    }
}

# set the wire model and the cells that repair may not use
proc read_parasitic_model {} {
    global platform max_routing_layer
    source $platform/setRC.tcl
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}

# read the functional constraints and refuse any that match nothing
proc read_constraints {} {
    global sdc_file
    if {![file exists $sdc_file]} {
        error "constraints $sdc_file not found"
    }
    tee -variable messages [list read_sdc $sdc_file]
    set empty [regexp -all -line {not found|does nothing} $messages]
    if {$empty > 0} {
        error "$sdc_file: $empty warnings of objects not found or constraints that do nothing"
    }
}

# open the database of an earlier stage
proc load_stage {name {corners slow}} {
    global build
    set database $build/$name.odb
    if {![file exists $database]} {
        error "database $database not found; run the $name stage first"
    }
    read_libraries $corners
    read_db $database
    read_constraints
    read_parasitic_model
}

# time the routed wires from an extraction, read back through a SPEF
# A layout with shorts is refused by the extractor. Its timing then rests
# on estimates from the global routes, or from the placement in a session
# that has none, and the stage says so.
proc extract_for_timing {spef} {
    global platform
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        puts "extraction refused the layout, so timing rests on estimates: $message"
        if {[catch {estimate_parasitics -global_routing}]} {
            estimate_parasitics -placement
        }
        return 0
    }
    write_spef $spef
    read_spef $spef
    return 1
}

# save a stage as a database and a DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "stage $name saved in $build/$name.odb"
}

# run the build's hook for a stage, if it gives one
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        puts "hook $name"
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# repair hold, with the level's delay cells freed for the large misses
# A delay cell grows three times from the fast to the slow corner, so on a
# path that is short of setup slack it costs more than buffers. The delay
# cells therefore take each miss only up to 40 ps short of the margin, and
# buffers close the rest.
proc repair_hold {margin} {
    global hold_cells
    if {[info exists hold_cells] && $hold_cells ne {}} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin [expr {$margin - 55}]
        set_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin
}

# keep placement out of the rows of a strip along the core's south edge
# The blockages leave out the cells fixed there, the taps, which a
# blockage over them would make illegal.
proc block_strip {height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top [expr {[[$block getCoreArea] yMin] + round($height * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < $top && [$inst isFixed]} {
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top} continue
        set from [$box xMin]
        set taken [expr {[dict exists $fixed [$box yMin]] ? [lsort -integer -index 0 [dict get $fixed [$box yMin]]] : {}}]
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span left right
            set left [expr {min($left, [$box xMax])}]
            if {$left > $from} {
                odb::dbBlockage_create $block $from [$box yMin] $left [$box yMax]
                incr count
            }
            set from [expr {max($from, $right)}]
        }
    }
    puts "floorplan: $count placement blockages keep the rows of the south strip free"
}
