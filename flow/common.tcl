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

# read the kit's views at the slow corner
proc read_libraries {} {
    global platform vt_tags block_lefs block_libs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach view $block_lefs {
        read_lef $view
    }
    foreach tag $vt_tags {
        set vt [dict get {R RVT L LVT SL SLVT} $tag]
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    foreach library $block_libs {
        read_liberty $library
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
proc load_stage {name} {
    global build
    set database $build/$name.odb
    if {![file exists $database]} {
        error "database $database not found; run the $name stage first"
    }
    read_libraries
    read_db $database
    read_constraints
    read_parasitic_model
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
