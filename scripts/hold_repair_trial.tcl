# Trial of the finish stage's hold repair with a raised margin
#
# Opens a copy of a finished layout in a folder of its own and runs the
# finish stage's hold repair (flow/eco/hold_swap.tcl) with a margin above
# the hold that the layout has, so that the repair must find endpoints
# under it and mend them by threshold swaps. The trial passes only if the
# repair ends with every endpoint at the margin; the layout itself is not
# changed.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
foreach name {TRIAL_MARGIN SETUP_MARGIN} {
    if {![info exists ::env($name)]} {
        error "hold trial: the environment variable $name is not set"
    }
}
set ::clock_tree_built 1
load_stage finish
set_propagated_clock [all_clocks]
if {![extract_for_timing $build/finish_trial.spef]} {
    error "hold trial: the layout has shorts, so it cannot be timed"
}
source $flow_dir/eco/hold_swap.tcl
set before [hold_misses $::env(TRIAL_MARGIN)]
puts [format "hold trial: %d endpoints under %.1f ps before the repair" [llength $before] $::env(TRIAL_MARGIN)]
if {$before eq {}} {
    error "hold trial: no endpoint under the margin, so the trial shows nothing; raise TRIAL_MARGIN"
}
tee -variable messages [list repair_hold_by_threshold $::env(TRIAL_MARGIN) $::env(SETUP_MARGIN)]
if {![regexp -line {^hold: every endpoint has .* after (\d+) swaps$} $messages -> swaps]} {
    error "hold trial: the repair left endpoints under the margin"
}
puts "hold trial: PASS, $swaps threshold swaps mended [llength $before] endpoints"
