# Timing report

set report $build/reports/${stage}_timing.rpt

# hold the constraints to every endpoint
# An endpoint counts as open only without a setup check. Resets into a
# partition's model keep a setup check and are false paths for hold alone.
tee -quiet -variable listing {check_setup -verbose -unconstrained_endpoints}
set open {}
foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq {}} {
        set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq {} || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
        lappend open $name
    }
}
if {$open ne {}} {
    set channel [open $build/reports/${stage}_unconstrained.rpt w]
    puts $channel [join $open \n]
    close $channel
    error "$stage: [llength $open] endpoints without a setup check, listed in $build/reports/${stage}_unconstrained.rpt"
}

# report the worst paths of each clock
tee -file $report -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}

# sum up
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]
set summary [format "%s: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps at the slow corner" \
    $stage $setup_slack $setup_tns $hold_slack]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
