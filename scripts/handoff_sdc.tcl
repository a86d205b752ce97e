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

# The writer names the driving cell's library of the first corner loaded,
# the slow one, which a session of the typical or fast corner does not
# have: the view check's sessions of those corners stopped on it. The
# cell's name alone finds it in whichever corner is loaded.
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
set named [regexp -all -inline -line {^[^#].*asap7sc7p5t_\w+_(?:SS|TT|FF)_\w+.*$} $text]
if {$named ne {}} {
    error "hand-off constraints: [llength $named] lines of $written name a library of one corner: [lindex $named 0]"
}
set channel [open $written w]
puts -nonewline $channel $text
close $channel
set clocks [regexp -all -line {^create_clock } $text]
if {$clocks == 0} {
    error "hand-off constraints: $written defines no clock"
}
puts "hand-off constraints: $level $mode mode from $sdc_file, $clocks clocks, written to $written"
