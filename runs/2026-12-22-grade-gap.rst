The 1.05 GHz grade before any change
====================================

The 1.3 netlists of both levels were laid out at the grade's period of
0.952 ns with the flow as it stood, the grade's functional constraints and
the kept outlines (``make grade-ord_port``, then the top's stages), to find
which classes of path miss and by how much before anything is changed. The
partition is the 1.0 RTL's synthesis, the top the 1.3 copy's. Scan flops,
clock gates, 5% derate and 30 ps of setup uncertainty are in every figure,
and the planned offsets are those of 1.3 (SRAM clocks -80 ps, scoreboard
+40 ps). All runs used four threads.

The estimate in the request subtracted the 48 ps from the 1.3 sign-off
figures: about -26 ps for the SRAM read into the scoreboard, -26 ps for
the partition's window decode and -32 ps for the decode in flat timing.
The flow's repair works against the new period at every stage, so the
layouts came out well above that estimate.

Partition
---------

Placed with ideal clocks, no path of the partition missed (+41.4 ps). The
window decode became the worst class after the clock tree, and stayed so:

::

    place: setup worst slack 41.4 ps, TNS 0.0 ps, hold worst slack -6.7 ps at the slow corner
    cts: setup worst slack 2.0 ps, TNS 0.0 ps, hold worst slack 15.0 ps at the slow corner
    route: repaired global route setup worst slack 2.7 ps, hold worst slack 15.0 ps
    route: setup worst slack 5.0 ps, TNS 0.0 ps, hold worst slack 12.2 ps at the slow corner

The worst path runs from a window copy register
(``u_core_pipe.u_window.g_window[7].base_low[2]``) through the base
comparator, which synthesis built as a chain of 20 OA332 and OA222 gates
(650 ps), into ``u_core_pipe.u_decode.c2_hit[7]``. Its launch register
sits behind a window clock gate and gets its clock 48 ps after the
capture register, which hangs on the enqueue port branch.

The partition's port paths, timed on the routed partition at SS against
the grade's budgets:

============================  =====================  ===========
class                         worst setup slack      hold at SS
============================  =====================  ===========
``fab_cpl_ready`` in (600)    +13.2 ps               +71.3 ps
``enq_word`` out (776)        +10.4 ps               +43.3 ps
``stat_miss`` out (776)       +12.8 ps               +47.7 ps
``sb_dep_token`` in (310)     +20.4 ps               +117.9 ps
``enq_ready`` in (276)        +90.0 ps               +81.8 ps
``cfg_addr`` in (476)         +71.2 ps               +49.9 ps
``fab_data`` out (600)        +89.0 ps               +77.4 ps
link in and out (430)         +274.3 ps              +59.7 ps
============================  =====================  ===========

Sign-off of this partition (``signoff/ord_port_grade.toml``) read setup
+9.1 ps and hold +11.8 ps, and failed one check:

::

    FAIL  electrical   11 of 13 items passed, 352 s
        fail slew/func/SS: 22 pins over; worst u_link.u_fifo.g_row[4].u_row_icg.u_cell/SE 0.3294 ns (at most 0.32), ...

The scan enable reaches the FIFO rows' clock gates at 329 ps. Placement
frees ``scan_en`` from its case analysis for slew repair, but the repair on
the global routes did not, so the routed tree was never mended.

Top
---

A first top placed with the 1.2 partition's views, which were written at
1.0 GHz, missed by 125.8 ps at placement and 55.4 ps after the tree, on
the fabric ready inputs into the partitions and on the scheduler grants.
Those views hold the partition's old port timing, so the top was laid out
again with the grade partition's views. Its classes at placement, with
ideal clocks and the planned offsets as ideal latencies:

======================================  ============  ===================================================
class                                   worst setup   worst path
======================================  ============  ===================================================
fabric ready inputs to the partitions   -92.7 ps      ``fab0_cpl_ready`` to ``u_port0/fab_cpl_ready``
departed tokens to the partitions       -49.9 ps      ``u_scoreboard.departed[336]`` to ``u_port3/sb_dep_token[48]``
crossbar skid to word register          -14.4 ps      ``u_xbar.g_skid[3].u_skid.popped_pointer`` to ``u_xbar.push_word[255]``
descriptor counts                       -6.0 ps       ``u_regs.desc_event[1]`` to ``u_regs.desc_count[1][31]``
enqueue ready to the partitions         +1.7 ps       ``u_xbar.g_skid[1].u_skid.enq_ready`` to ``u_port1/enq_ready``
SRAM B read into the scoreboard         +22.2 ps      ``u_queue7.u_sram_b`` to ``u_scoreboard.upcoming[383]``
======================================  ============  ===================================================

With ideal clocks a partition pin is timed at its planned -202 ps against
a view whose arcs assume the partition's own tree, so paths into the
partitions read pessimistic here. After the tree every class passed:

::

    cts: setup worst slack 20.6 ps, TNS 0.0 ps, hold worst slack 15.0 ps at the slow corner
    route: global route setup worst slack -396.0 ps, hold worst slack -6.9 ps
    route: repaired global route setup worst slack -53.6 ps, hold worst slack 12.9 ps
    route: setup worst slack 9.8 ps, TNS 0.0 ps, hold worst slack 14.2 ps at the slow corner

The routed top's classes at SS, on its extracted wires:

======================================  ============  ===================================================
class                                   worst setup   worst path
======================================  ============  ===================================================
scheduler grants                        +9.9 ps       ``sched_gnt[4]`` to ``u_queue4.grant``
partition fabric bus to the pins        +16.1 ps      ``u_port1/fab_data[89]`` to ``fab1_data[89]``
descriptor-out registers to the pins    +23.9 ps      ``u_queue3.sched_data[45]`` to ``sched_data[381]``
crossbar skid to word register          +42.3 ps      ``u_xbar.g_skid[0].u_skid.slot_word[0][49]`` to ``u_xbar.push_word[191]``
departed tokens to the partitions       +44.6 ps      ``u_scoreboard.departed[194]`` to ``u_port2/sb_dep_token[2]``
fabric ready inputs to the partitions   +44.9 ps      ``fab1_cpl_ready`` to ``u_port1/fab_cpl_ready``
SRAM read into the scoreboard           +69.3 ps      ``u_queue7.u_sram_b`` to ``u_scoreboard.upcoming[383]``
======================================  ============  ===================================================

The scheduler grant path carries three hold buffers (95 ps at SS) behind
the input buffer and one AND3.

Offset groups
-------------

``scripts/offset_analysis.tcl`` on the routed top with spares, setup at SS
and hold at FF:

===========  ====  ========  =======
group        side  setup     hold
===========  ====  ========  =======
SRAM clocks  in    +158.5    +16.1
SRAM clocks  out   +69.3     +119.9
scoreboard   in    +102.4    +15.3
scoreboard   out   +44.6     +15.3
===========  ====  ========  =======

The SRAM group landed at -71.0 ps (-81.5 to -65.6) and the scoreboard at
+42.9 ps (+25.1 to +56.6), each register within 20 ps of its plan. Hold
cells took 3.19% of the cell area.

What follows
------------

No class misses at the grade, but the partition's decode is too close to
survive flat timing, and its scan enable breaks the slew limit. The
changes that followed are in ``2026-12-22-grade-closure.rst``.
