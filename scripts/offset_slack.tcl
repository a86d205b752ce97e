# Slack on both sides of the offset groups

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# read the placed top with the clock plan's ideal latencies
load_stage place
source $flow_dir/$level/clock.tcl
estimate_parasitics -placement

# give the worst setup slack of a set of paths
proc worst_slack_of {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "offset slack: no path for $args"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# split the macros' pins into inputs and outputs
set srams [get_cells -hierarchical *u_macro]
if {[llength $srams] != 16} {
    error "offset slack: found [llength $srams] SRAM macros, not 16"
}
set sram_inputs {}
set sram_outputs {}
foreach pin [get_pins -of_objects $srams] {
    set name [get_property $pin name]
    if {[string match rdata_out* $name]} {
        lappend sram_outputs $pin
    } elseif {![string match *clk $name] && $name ni {VDD VSS}} {
        lappend sram_inputs $pin
    }
}
puts "offset slack: SRAM clocks, into the macros [worst_slack_of -to $sram_inputs] ps, out of them [worst_slack_of -through $sram_outputs] ps"

# find the scoreboard's registers
set board [get_cells {u_scoreboard.count* u_scoreboard.departed* u_scoreboard.upcoming*}]
if {[llength $board] == 0} {
    error "offset slack: no scoreboard register found"
}
puts "offset slack: scoreboard, [llength $board] registers, into them [worst_slack_of -to $board] ps, out of them [worst_slack_of -from $board] ps"
