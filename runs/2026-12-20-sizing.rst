Sizing the partition at first synthesis
=======================================

The partition was synthesized at full size with the project's synthesis
script at the slow corner (``make synth-ord_port``, four threads), first at
the planned wait-queue depth of 16 and then at 28 and 30 entries.

=====  ======  =====  ========  ===============  ===============
depth  cells   flops  area um2  WNS estimate ps  SLVT share
=====  ======  =====  ========  ===============  ===============
16     13,309  5,365  2,498     -130             3.4%
28     18,700  7,216  3,469     -84              4.9% LVT, 3.4%
30     19,694  7,535  3,636     -84              3.3%
=====  ======  =====  ========  ===============  ===============

Each wait entry adds about 500 cells, so 30 entries bring the partition
nearest the planned 20,000 cells; 32 would pass it by about 3.5%. The
depth was set to 30 (15 credits per class). The flops are 7,535 against
the plan's 4,800, mostly because the wait queue holds 30 entries and its
age order, so the plan's area estimate was redone from this netlist for
the floorplan. The top, with the partition as a black box, synthesized to
27,459 cells and 7,106 flops against the plan's 17,000 cells, 61% over,
mostly in the crossbar's skid storage and winner words (about 10,400
cells) and the scoreboard (about 4,000). Four partitions and the top come
to 106,235 cells against the 97,000 planned. Nothing was cut or padded to
move these figures.

The slack figures are the synthesis tool's own estimate with wires by
fan-out, before any repair. The worst paths start at the fabric readies
(500 ps budget) and at ``sb_dep_token`` (350 ps budget), and placement
with repair met them (``2026-12-20-trial-placement.rst``).
