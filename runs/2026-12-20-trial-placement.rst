Trial placement of both levels
==============================

Both levels were taken from their synthesized netlists through floorplan,
power grid, scan swap, a first placement, scan stitching and timing-driven
global and detailed placement (``make place-ord_port`` and, with the
partition's abstract written from its placed database,
``make ABSTRACT_FROM=place place-sitar_ord``, eight threads). Timing is at
the slow corner with ideal clocks, the planned offsets as ideal latencies
(SRAM clocks -80 ps, scoreboard +80 ps), 5% derate and 30 ps uncertainty.
No timing repair beyond design-rule buffering runs at this stage.

Partition
---------

At 30 wait entries the partition on its first 66 um wide floorplan came
out 66 x 115 um, and four of them left too little band above them for the
upright SRAMs in a 2:1 die. The partition die width was raised to 72 um,
which gives a 72.0 x 105.6 um die and a 315.7 x 157.7 um top die with a
47.8 um band. The floorplan check passes all six of its checks on it
(utilization 58.0% at the start and 60.3% placed, halos, pin sides, all
7,535 flops on four chains, layers), and fails on the pin sides of the bad
pin plan in ``tests/cases``.

::

    place: setup worst slack 42.9 ps, TNS 0.0 ps, hold worst slack -6.7 ps at the slow corner

The partition meets setup at placement with 43 ps to spare. The first
check run on this database reported 1,108 flops on no chain. The
placement had put ``CKINVDC`` inverters on scan paths, and the check's
trace stopped at them. The check now passes clock inverters and buffers.

Top
---

The top was placed ten times while the worst paths were read and mended.
The figures move by up to 150 ps between runs whose inputs differ only
slightly, so they are judged by their failing paths, not by the number.

=====  ========  ===========  ===============================================
run    WNS ps    TNS ps       worst paths and the change that followed
=====  ========  ===========  ===============================================
2      -56.1     -1,216       synchronized core reset to the far queues
                              (about 20 buffers in a chain), and a crossbar
                              room flag to the skid heads (-51.6). The room
                              flags now take the queues' pops through a
                              register.
3      -178.5    -1,710       scan ports in the functional mode with a
                              nominal 500 ps budget and chain ends far from
                              their pins. The top's scan ports now have no
                              outside delay in the functional mode.
4      -107.3    -2,046       reset again, and SRAM B through the ingress
                              select and the 12-bit increment into the
                              departed token (-101). Each pair now keeps
                              its next departure token.
5      -320.0    -15,206      crossbar room flag to the skid heads and
                              counts, spread across the die.
6      -310.9    -5,682       with the crossbar loop held in a region, the
                              loop left the list. Token check across the
                              die twice; now flagged per pair.
7      -461.7    -333,052     parity moved into the skid's entry: the
                              partition's enqueue pins then fed parity trees
                              placed far away. Reverted.
8      -152.2    -3,779       departed tokens to a far partition's
                              ``sb_dep_token`` pins.
9      -398.6    -10,327      scoreboard held in a second region, which at
                              928 um2 became a strip 206 um long. Reverted.
10     -308.4    -6,094       the committed configuration (crossbar loop
                              region, per-pair token check).
=====  ========  ===========  ===============================================

Diagnosis. The placer's final report shows the top's movable cells at
5,983 um2 against 4,535 at the floorplan, after the scan swap and the placer's
buffers, and the rows free of macros and halos at 86%
density. The floorplan sets 52% of the band as the specification says, but
it counts the SRAMs in that figure, and the halos then take another
3,000 um2. The band is too full to keep the crossbar, the scoreboard and
the queue logic short, and the long nets get chains of slew buffers. The
scoreboard's geometry also needs a decision: a departed-token register sits
between queue E on the north edge and partition I on the south, up to
280 um apart in x.

What was not run in runs 2 to 10: timing repair, a clock tree, a global
route and any hold judgement (hold figures have ideal clocks).

Setup repair at placement
-------------------------

A setup repair on the database of run 10 (outside the flow, with the
committed constraints) took the top from -308.4 ps to +60.1 ps. It removed
3,659 buffers, inserted 2,749 and resized 36,070 cells, 9,665 of them to
another threshold, and left SLVT at 5.4% of the cells. The slack lost at
placement was therefore the placer's first buffering of long nets, not the
structure. The placement stage now runs the same repair after its
design-rule repair, and both levels were placed again from a clean clone
(run 11, eight threads).

::

    place: setup worst slack 45.9 ps, TNS 0.0 ps, hold worst slack -6.7 ps at the slow corner
    place: setup worst slack 10.7 ps, TNS 0.0 ps, hold worst slack -46.7 ps at the slow corner

=========  ======  =========  ===========  ============  ==========
level      WNS ps  cell area  start util.  placed util.  SLVT cells
=========  ======  =========  ===========  ============  ==========
ord_port   +45.9   4,325 um2  58.0%        59.9%         3.2%
sitar_ord  +10.7   5,924 um2  52.2%        60.0%         7.6%
=========  ======  =========  ===========  ============  ==========

The top's worst path in run 11 ran from a skid's write pointer in the
crossbar region to its slot words (+10.7 ps). The hold figures are with
ideal clocks and the planned offsets and are left to the clock tree stage.

Region or not
-------------

Run 12 placed the top again after a change of the scan ports' nominal
budget alone and came out at -459.0 ps. The setup repair had ended at
+68 ps, and the detailed placement after it moved its buffers out of the
crowded crossbar region, so the skid's write pointer reached its slot
words through 208 ps stages. Two placements from the same commit then
compared the region against none:

======  ==================================================  ========  =========
run     crossbar                                            WNS ps    TNS ps
======  ==================================================  ========  =========
13      no region                                           +63.8     0
14      region with the skid storage too (4,276 cells)      -42.8     -162
======  ==================================================  ========  =========

With setup repair at placement the region costs slack, so it was taken
out, and the crossbar is placed by timing like the rest. In run 13 the
worst crossbar path runs from a skid's popped pointer to a winner word
(+91.8 ps), and the top's worst path from a descriptor counter of the
registers (+63.8 ps). The slack on both sides of the offset groups moved
by up to 100 ps against run 11 (``spec.rst`` gives both runs).

Runs 11 to 14 used the abstract stage and common flow file as they stood
while the clock tree stage was being written (they also write the
partition's typical and fast views). The placement scripts were those of
commits 05f345f (run 11) and ab7253f (runs 12 to 14).

Offsets. On the database of run 11 the worst setup slack into the SRAM
macros was 220.6 ps and out of them 135.2 ps (with the SRAM clocks at
-80 ps), and into the scoreboard's registers 174.2 ps and out of them
47.6 ps (at +80 ps). Run 13 gave 130.8 and 75.2 ps, and 75.2 and 107.4 ps.
The SRAM plan stays at -80 ps, and the scoreboard's moves to +40 ps, which
leaves about 85 ps in and 118 ps out on the average of the two runs and
halves its hold cost at the fast corner. ``make offset-slack-sitar_ord``
gives these figures from the placed database, with the clock plan's ideal
latencies.

Next. Keep the scoreboard's registers close to both the queues and the
partitions (its departed tokens cross up to 280 um in run 8), and watch
the band's density, which the placer reports at 86% of the free rows.
