# Top settings of the 1.05 GHz grade

set sdc_file $root/constraints/sitar_ord_grade_func.sdc

# floorplan
# The grade keeps the outline and the pins of release 1.3. The pin placer
# put 1,136 pins elsewhere for the 1.3 netlist than for the 1.0 one, which
# the 1.3 layout kept, so they are copied from its DEF.
set kept_outline {332.640 166.320}
set kept_pins_def $root/build/sitar_ord/saturate/saturate.def

# clock tree
# Each later tap loads the upper tree, so SRAM taps that met their target
# when hung ended 17 to 29 ps late. A tap chain more than 10 ps late is
# taken off its upstream buffers, or up one net, and lengthened again.
set tap_raise_limit 10

# The tree builder landed the scoreboard group at +63 ps for a latency of
# +40 ps on the 1.4 placement, and at +43 ps built with 15 ps less.
set skew_correction -15

# The scoreboard registers that the tree builder still lands over 10 ps
# ahead of the plan get leaf chains once the tree is built: on the 1.5
# placement, built with 25 ps, it put them from +11 to +54 ps, and the
# routed database's trims cannot slow a leaf buffer already in RVT.
set lift_skew_groups 1

# Each input's buffer stands within 10 um of its pin once the tree stage
# has buffered the ports. Repair at placement had left 25 buffers 13 to
# 50 um off, most under the SRAM row with the pin above it.
set port_buffer_reach 10.0

# The port budgets count from the register nearest the mean arrival, which
# the constraints pick when they are read. Picked again on the estimated
# wires, it no longer lies tens of ps off the mean at FF, where hold repair
# had padded scheduler outputs by up to 58 ps that needed none.
set reread_port_reference 1

# A 10 ps hold margin leaves about 10 ps of hold at FF on the extracted
# wires. With 15 ps the repair's buffers on the scheduler lanes cost the
# routed top 33 ps of setup against 9 ps.
set hold_margin 10

# spares
# An island that finds no free place within 6 um of its centre goes into
# the gaps between cells, and the wires over it are routed again. With the
# 4 um of release 1.2, 985 nets were routed again and one of them kept a
# V6 cut spacing violation over the partitions through three router calls.
set spare_wire_reach 6.0

# The spare stage routes again, alone, every net over a slew or
# capacitance limit as sign-off checks it, not only the nets that it
# released. On the 1.5 top one 34 um net from a BUFx3 to u_queue1's
# write_word[50] came out of the router with 44 fF of wire.
set recheck_all_nets 1

# finish
# Threshold swaps on the routed database bring every path within 20 ps of
# failing up to that margin, in place of the 5 ps of release 1.0, and the
# scheduler grant inputs go to SLVT.
set eco_script $flow_dir/sitar_ord/grade_eco.tcl
set eco_setup_margin 20

# Hold after the ECO is held to 5 ps at FF, as the top's own timing reads
# it: flat timing of both levels read the grant inputs 2.2 ps worse than
# the top alone on the 1.5 layout.
set finish_hold_margin 5
