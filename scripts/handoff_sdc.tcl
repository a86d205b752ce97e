# Constraints of one mode for the hand-off

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {STAGE MODE OUT} {
    if {![info exists ::env($name)]} {
        error "hand-off constraints: the environment variable $name is not set"
    }
}
set stage $::env(STAGE)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

# A speed grade's settings name its own functional constraints.
if {$mode ne "func" || ![info exists ::env(GRADE_SETTINGS)] || $::env(GRADE_SETTINGS) eq ""} {
    set sdc_file $root/constraints/${level}_$mode.sdc
}

# open the stage with its extracted wires
set database $build/$stage.odb
set spef $build/$stage.spef
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "hand-off constraints: $file not found; run the $stage stage of $level first"
    }
}
# Every corner is loaded, so that a delay that counts from a partition's
# insertion takes the fast corner's as the earliest and the slow corner's
# as the latest, and the one file serves every corner.
read_libraries {slow typical fast}
read_db $database
read_spef $spef

# read the mode's constraints on the built tree
# The port budgets then count from a register near the mean clock
# arrival, which the written file names as each delay's reference pin.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set written $out/${level}_$mode.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
set clocks [regexp -all -line {^create_clock } $text]
if {$clocks == 0} {
    error "hand-off constraints: $written defines no clock"
}
puts "hand-off constraints: $level $mode mode from $sdc_file, $clocks clocks, written to $written"
