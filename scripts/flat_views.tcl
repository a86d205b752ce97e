# Netlist and parasitics of a level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {STAGE OUT} {
    if {![info exists ::env($name)]} {
        error "flat views: the environment variable $name is not set"
    }
}
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out

# open the stage
load_stage $stage
set block [ord::get_db_block]

# take the stage's own parasitics where it wrote them
# Otherwise a routed layout is extracted here, and any other is estimated
# from its placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && [file exists $build/$stage.spef]} {
    set spef [file normalize $build/$stage.spef]
    set parasitics extracted
} elseif {$routed} {
    set spef [file normalize $out/$level.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    set parasitics extracted
} else {
    set spef [file normalize $out/$level.spef]
    estimate_parasitics -placement -spef_file $spef
    set parasitics estimated
}

# tell whether the clocks have a tree
# A clock has one once its port drives a buffer or an inverter.
set tree 1
foreach clock [all_clocks] {
    set buffered 0
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[regexp {^(BUF|INV|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
    }
    if {!$buffered} {
        set tree 0
    }
}

# count the nets that have a wire and no load
# Flat timing takes a net without a load as having no wire, and times its
# driver on no load. This count holds it to that.
set unloaded_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            incr loads
        }
    }
    if {$loads == 0} {
        incr unloaded_wires
        puts "flat views: [$net getName] has a wire and no load"
    }
}

# write the netlist without cells that have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v

set channel [open $out/views.txt w]
puts $channel "stage $stage"
puts $channel "parasitics $parasitics"
puts $channel "spef $spef"
puts $channel "tree $tree"
puts $channel "unloaded_wires $unloaded_wires"
close $channel
puts "flat views: $level after $stage, $parasitics parasitics in $spef, [expr {$tree ? "with" : "without"}] a clock tree, $unloaded_wires unloaded nets with wires"
