# Power grid stage

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

# build the level's grid
source $flow_dir/$level/pdn.tcl
pdngen

# check that every supply pin reaches the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

run_hook pdn
save_stage pdn
