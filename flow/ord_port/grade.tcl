# Partition settings of the 1.05 GHz grade

set sdc_file $root/constraints/ord_port_grade_func.sdc

# floorplan
# The grade keeps the outline and the pins of release 1.2. The pin placer
# put 491 of the 521 pins elsewhere for the 1.5 netlist, so they are copied
# from the 1.2 layout's DEF.
set kept_outline {71.982 105.300}
set kept_pins_def $root/build/ord_port/spares/spares.def

# placement
# Slew and capacitance are repaired at placement with a fifth of each
# limit in hand for the routes to come. Without it the scan enable reached
# the FIFO clock gates' SE pins at 329 ps in sign-off's extraction, over
# the 320 ps limit, while the flow's estimate stayed under it.
set slew_margin 20

# finish
# Threshold swaps on the routed database bring every path within 20 ps of
# failing up to that margin. The window decode ended 5 ps positive in the
# flow, and flat timing behind the top's clock tree takes about 6 ps more.
set eco_script $flow_dir/eco/threshold_swap.tcl
set eco_setup_margin 20

# Hold after the ECO is held to 5 ps at FF, the 4 to 6 ps by which flat
# timing reads hold inside a block worse than the block alone.
set finish_hold_margin 5
