Closing the top's route
=======================

The first routed top (``2026-12-20-sitar_ord-route.rst``) ended with 2,691
router violations at the SRAM pin edges, hold misses of up to -140 ps on
the link inputs and no rows for the link ports' buffers. Six runs followed,
each from the floorplan with ``make LAYOUT_THREADS=8 route-sitar_ord`` in a
build of its own, on the partition as built at commit ``491850b``.

Strip and port buffers
----------------------

Run route-2 put a strip of rows 6.48 um tall between the south edge and the
partitions, buffered every top input and output at its pin, and let hold
repair use the kit's delay cells (``HB1xp67`` to ``HB4xp67``). The clock
tree stage then met hold at both corners (1,645 hold cells, 138 um2), but
the detailed router started from 36,238 violations and was stopped.

Two causes showed. The global placer had filled the strip with 8,381
cells of the crossbar skids, the registers and the scoreboard, whose nets
then ran over the partitions on M6 and M7. And ``repair_design`` on the
global routes found 8,786 long wires and 9,564 nets "into or over blocks
that need sharper edges" and inserted 19,927 buffers in 17,803 nets, which
took setup from -77 ps to -469 ps before timing repair:

::

    [INFO RSZ-0037] Found 8786 long wires.
    [INFO RSZ-9972] Found 9564 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 19927 buffers in 17803 nets.

Band and utilization
--------------------

The floorplan counted the SRAMs in the top's 52%, so the rows outside the
SRAMs and their halos started at 61% and reached 86% after the placer's
buffers. The plan reckons the 52% as the top's cells over the band less the
SRAMs with their halos. Run route-3 sized the band that way (die 332.6 x
166.3 um, band 50.2 um, side margins 14.2 um; 315.5 x 164.2 before) and
kept the strip free of logic with placement blockages between the taps
until the clock tree stage. The strip then held 1,400 cells, the port and
hold buffers. ``repair_design`` on the global routes still buffered 17,167
nets, and the router started from 40,074 violations.

Run route-4 left ``repair_design`` out of the route stage at the top and
repaired slew at placement with a fifth of each limit in hand instead. The
router ended at 74 violations:

::

    [WARNING DRT-9910] 74 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_queue5.u_sram_b.u_macro) ...

25 were M5 shorts against the partitions at their south edge, 5.4 um
apart: the top's M5 straps ran up to the partitions and covered the M5
track under some link pins. 23 M6 shorts and 5 V4 spacing errors lay
within 0.3 um of SRAM pin edges.

Run route-5 gave the partitions' macro grid a halo of 2 um, so the top's
M5 straps stop short of them, and called the detailed router again while
violations were left. The first call left 180, the second none. Setup on
extracted wires was -38.3 ps (TNS -1,041 ps), all on the fabric buses of
partitions 0 and 1: hold repair had put two ``HB4xp67`` cells, 120 ps each
at SS, on outputs that missed hold by some 20 ps at FF.

Run route-6 let the delay cells take each hold miss only to 40 ps short
of the margin and closed the rest with buffers. The fabric buses met
setup, and the worst paths (-45.6 ps, TNS -635 ps) ran from the
scoreboard's departed-token registers to partitions 2 and 3, with the
partitions' clock pins reached at 108 ps and their registers some 100 ps
ahead of the top's (about 410 ps):

::

    453.9 ^ u_scoreboard.departed[364]$_SDFFE_PP0P_/CLK
    776.3 v u_port3/sb_dep_token[76] (ord_port)
   1108.4 ^ u_port3/core_clk (ord_port)
   -332.4  755.0   library setup time
            -21.3   slack (VIOLATED)

Run route-7 sets each partition's clock pin ahead of the top's registers
by the partition's own insertion delay, 200 ps from the clock tree paths
of its slow view, through the same tap chains as the SRAMs. The achieved
offset was -193.2 ps at SS.

Figures
-------

===========  ==============  ===============  ===========  =============
run          global route    detailed route   extracted    hold
===========  ==============  ===============  ===========  =============
route-1      -13.7 ps        2,691 left       shorts       -142.6 ps
route-2      -469 to -270    36,238, stopped  n/a          n/a
route-3      -63 to -176     40,074, stopped  n/a          n/a
route-4      -83 to -3       74 left          shorts       +14.4 ps
route-5      -122 to -49     180, then 0      -38.3 ps     +12.0 ps
route-6      -106 to -111    301, then 0      -45.6 ps     +12.6 ps
route-7      -266 to -13     336, then 0      +2.1 ps      +11.0 ps
===========  ==============  ===============  ===========  =============

The global route column gives the slack before and after repair there, on
the global routes' estimates. Hold is at the slow corner as the route stage
reports it; the repair covers both corners. Route-7 after the finish stage:
setup +0.6 ps, hold +28.8 ps at SS. Its cells take 6,841 um2, of which hold
cells 396 um2 (5.8%).

Sign-off's routing, LVS, electrical, clocks and slack checks, run alone on
route-7 before the ECO, passed but for setup at SS: -1.7 ps on two
endpoints from ``sched_gnt[4]`` to ``u_queue4.gnt_err``. The finish stage
now runs the top's ECO (``flow/sitar_ord/eco.tcl``), which lets setup
repair swap thresholds only, so that every cell keeps its outline and the
routing stands. One swap took the flow's figure from +0.6 ps to +8.3 ps.

Not checked here: sign-off's DRC of these runs and any sign-off check of
route-2 to route-6, which were judged by the flow's own reports.
