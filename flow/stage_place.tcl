# Placement stage

source [file join [file dirname [info script]] common.tcl]
load_stage pdn
if {[file exists $flow_dir/$level/clock.tcl]} {
    source $flow_dir/$level/clock.tcl
}

# place by wire length to find where the flops lie
global_placement -density $place_density

# stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

# place again, driven by timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# repair slew, capacitance and fanout, then legalize
# Repair leaves a net under case analysis alone, so the scan enable is
# freed for it and gets its buffer tree.
unset_case_analysis [get_ports scan_en]
if {[info exists slew_margin]} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
} else {
    repair_design
}
set_case_analysis 0 [get_ports scan_en]

# repair setup, so that placed timing judges the structure and not the
# placer's first buffering
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose -report_file_name $build/reports/place_legality.rpt

run_hook place
save_stage place

# report timing at the slow corner
estimate_parasitics -placement
set stage place
source $flow_dir/report_timing.tcl
