# Top settings of the 1.05 GHz grade

set sdc_file $root/constraints/sitar_ord_grade_func.sdc

# floorplan
# The grade keeps the outline of release 1.3.
set kept_outline {332.640 166.320}

# finish
# Threshold swaps on the routed database bring every path within 20 ps of
# failing up to that margin, in place of the 5 ps of release 1.0. The
# scheduler grant inputs ended 10 ps positive in the flow.
set eco_script $flow_dir/eco/threshold_swap.tcl
set eco_setup_margin 20
