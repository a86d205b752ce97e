# Top ECO on the routed database

# swap thresholds on the last failing setup paths
set eco_setup_margin 5
source $flow_dir/eco/threshold_swap.tcl
