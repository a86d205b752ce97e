Spare islands of release 1.2
============================

Release 1.2 adds islands of spare cells to the routed 1.0 partition and to
the routed 1.1 top, so that later changes can be made in the metal layers
alone (``spec.rst``, "Release 1.2 spare cells"). ``make spares`` runs
``flow/stage_spares.tcl`` on ``build/ord_port/layout/finish.odb`` into
``build/ord_port/spares``, writes the partition's views there, and then
runs the same stage on ``build/sitar_ord/eco/lane_hold.odb`` with those
views into ``build/sitar_ord/spares``. ``make trial`` claims spares of the
1.2 top in a metal-only change on a scratch copy in
``build/sitar_ord/trial``, which is not released.

Stages
------

=======================================  ============  ============
figure                                   partition     top
=======================================  ============  ============
islands                                  24            54
islands in the gaps between wires        0             23
spare cells, ties aside                  576           980
tie cells                                576           980
cells added                              1,152         1,960
spare area, ties aside                   77.68 um2     115.31 um2
share of the level's cell area           1.63%         1.71%
farthest logic cell from an island       28.6 um       27.6 um
nets of the start routed again           0             809 of 916 named
utilization without and with the spares  66.5%, 68.0%  37.7%, 38.6%
stage's own slack, setup at SS           +15.6 ps      +16.0 ps
stage's own slack, hold at FF            +13.0 ps      +12.4 ps
=======================================  ============  ============

The utilization is that of ``make spares-LEVEL``: standard cells over the
core outside macros and partitions, fill aside. The stage's slack is its
own timing of the extraction it writes. Sign-off's figures follow below.

Each island's cells are packed into free stretches of row nearest to its
target. A stretch counts as free where no cell stands, no M1 or M2 wire of
a signal net passes within a site, no clock wire passes and no port's
wire comes within 2 um. In the partition every island found such a place,
so the tie nets were routed with all 25,934 nets of 1.0 held and no net of
1.0 changed (the stage compares every net's DEF entry with the start's).
The scan of held shapes found 2,485 um of free row in the partition and
6,803 um at the top.

At the top the band under the SRAMs is covered by M2 wires. Between x = 60
and 320 um its rows held 0.2 to 7.7 um of free row in each 20 um of band,
against about 10 um that a band island needs. The islands whose nearest
free place lay more than 4 um from their target (the 15 band islands, the
register cluster ``r3c0``, and ``r4c1``, ``r6c4`` to ``r6c6``, ``r7c1``,
``r7c4`` to ``r7c6`` and ``r7c10`` in the channels above the band) were
placed in the gaps between cells instead. The stage names the 916 nets
whose M1 or M2 wires pass over their cells in ``spares_released_nets.txt``,
routes them with the tie nets and holds every other wire. 809 of them came
out with other wires, in the working build of the release commit and in its
clean release build alike (each stage log says "809 nets of the start
changed, all of them named"). Sign-off's ``nets_rerouted`` of 1,789 is the
same 809 and the 980 new tie nets. An earlier version of this record gave
804, taken from a stage run before the release commit. Within 2 um of its
nearest gap, each pair takes the place that adds the fewest nets to route
again, which brought the count down from 1,183.

Sign-off
--------

Both levels were signed off with ``--record`` on the working build whose
stages are described above, the partition first, since the top's
``levels`` check reads its report. The spare and trial stages ran there
at 8 threads. The release build runs them at the flow's 4 (below).

==================================  =====================  =====================
figure                              partition              top
==================================  =====================  =====================
configuration                       ``ord_port_spares``    ``sitar_ord_spares``
verdict with ``--record``           ``SIGNOFF PASS``, 28   ``SIGNOFF OPEN``, 30
                                    passed                 passed, ``sdc`` open
frozen (ports, pins, pin order,     all kept               all kept
outline, placement, clock tree,
logic with ``spare_*`` excepted)
cells added, removed, resized,      1,152, 0, 0, 0         1,960, 0, 0, 0
moved
nets rerouted (sign-off's count)    576, the tie nets      1,789: 980 tie nets
                                                           and 809 named
faults                                                     9 of 9 caught
mutants, all and control            29 of 30, 18 of 20     29 of 30, 19 of 20
power at TT                         4.672 mW (1.0: 4.672)  170.9 mW (1.1: 170.9)
static IR drop                      0.09%                  1.55%
==================================  =====================  =====================

Setup and hold slack at every mode and corner against the release run of
1.1 (ps; sign-off's figures):

==================  ==========  ==========  ==========  ==========
item                partition   partition   top 1.1     top 1.2
                    1.0         1.2
==================  ==========  ==========  ==========  ==========
setup func SS       +22.0       +22.0       +26.0       +22.1
setup func TT       +86.0       +85.9       +123.2      +123.2
setup func FF       +103.6      +104.0      +172.9      +172.6
setup shift SS      +243.4      +243.4      +26.0       +22.6
hold func SS        +21.7       +22.4       +37.9       +37.9
hold func TT        +18.1       +18.2       +22.2       +22.1
hold func FF        +12.8       +12.8       +11.6       +11.6
hold shift FF       +11.0       +11.1       +11.6       +11.6
==================  ==========  ==========  ==========  ==========

Every figure is within the record's tolerance of 20 ps, and the goals in
both configurations hold setup and hold to that band. The top's worst
setup path at SS is now the SRAM-to-scoreboard loop, from SRAM B of queue 7
into ``u_scoreboard.departed[377]`` (+22.1 ps at sign-off). The offset
analysis puts the loop at +26.5 ps against 1.1's +34.9 ps: a dozen nets
along it gained 0.2 to 2.2 fF each, ``rebuffer12202`` from 11.1 to 13.3 fF
for example, from the coupling of the nets routed again and the spare
wiring in the band. The writes into the SRAMs lost 26 ps the same way
(+176.5 to +150.4 ps) and stay far from the limit. The APB read path from
``u_apb_bridge.access_address[5]`` into ``u_regs.read_data[5]`` lost
3.4 ps (+26.0 to +22.6 ps at sign-off): its net ``_31693_``, routed again
over the register cluster ``r3c0``, went from 4.3 to 5.2 fF. The clock
arrival at the capturing registers is that of 1.1 within 0.3 ps.

Flat timing of the two 1.2 layouts met setup and hold in both modes at
SS, TT and FF (``make flat-timing``, 6 runs): setup +15.6 ps (func SS),
hold +11.4 ps (FF), the link buses +147.2 ps setup at SS and +30.0 ps hold
at FF. It lists 3,672 drivers without parasitics, all without loads:
the 3,284 open outputs of the spares and their ties, and the 388 of 1.1.
``make check-views`` found the top's 1.2 views within 2.33 ps of its
layout. ``make scan-shift-LEVEL`` passed with 96 and 114 spare flops set
apart. ``make offset-analysis-sitar_ord OFFSET_STAGE=spares`` gives the
offset groups of 1.1 within 0.2 ps, and the target report the SRAM clocks
at -86.1 ps (-93.9 to -74.9) and the scoreboard at +43.7 ps (+40.7 to
+54.6).

One fault of the stage showed only here. The nets routed again at the top
were first laid at the default spacing beside the clock trunks, whose
wires have a rule of double spacing that special wiring doesn't carry.
``clknet_1_0__f_core_clk`` gained 20 fF of coupling, the insertion grew
by up to 25 ps, and the target report put the SRAM clocks at -95.2 ps,
with members beyond 20 ps of their plan. The routing session now widens
the held wires of such nets on M4 and above by the extra spacing, and the
trunk's capacitance is 42.7 fF again (1.1: 42.6).

Release run
-----------

A clean checkout of commit ``8f91528``, with an empty build folder, was
built with ``make SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff`` in an
empty environment. It built the 1.0 layouts and the lane hold ECO, then
the spare stages of both levels at the flow's four threads, the views,
and signed off both levels under the release bars, before the own checks.
It took 41 minutes.

==================  ============================================================
level               verdict
==================  ============================================================
partition           ``SIGNOFF PASS ord_port_spares: 29 passed``, every figure
                    within its record
top                 ``SIGNOFF FAIL sitar_ord_spares (not signed off): 31
                    passed; failed: sdc``, on the four link-budget items that
                    are open rows of 1.1; every other check passed, with every
                    figure within its record, the nine faults caught and the
                    ``levels`` check reading the 1.2 partition's ``PASS``
own checks          10 passed, 0 failed: scan shift of both levels, the
                    four-state check, the target reports, flat timing (6
                    runs), the view arcs (2.33 ps at most), the spare checks
                    of both levels and the partition's views against 1.0's
==================  ============================================================

Every sign-off figure of the release run equals the record runs' above.
The release build's DEFs equal the working build's byte for byte, and so
do its GDS files apart from their time stamps, for 1.0, 1.1 and 1.2 alike.
The 1.0 and 1.1 layouts also equal those of the release build of 1.1, so
both earlier releases still rebuild from this commit. The spare stages ran
at eight threads in the working build and at four here, with the same
result. ``runs/excerpts/release-1.2`` holds the worst paths of each group
from this run's sign-off and flat timing reports, copied by
``scripts/timing_excerpts.py``.

On the working build, ``make signoff-1.1`` (31 minutes) ended with
``SIGNOFF PASS ord_port: 28 passed``, ``SIGNOFF OPEN sitar_ord_lane_hold
(not signed off): 30 passed; open: sdc`` and ``own checks: 7 passed, 0
failed``, and ``make signoff-1.0`` (30 minutes) with ``SIGNOFF PASS
ord_port: 28 passed``, ``SIGNOFF OPEN sitar_ord (not signed off): 29
passed; open: sdc`` and ``own checks: 7 passed, 0 failed``.

CI (``.ci/run``) passed 10 of 10 steps in 11 minutes on a clean checkout of
``59e2ad1``, whose CI steps and configurations are those of ``8f91528``,
and again on ``8b384b3`` in 10 minutes.
Two faults of the make file showed only in the clean build and were
mended before this run: the 1.0 stages' pinned partition views were
defined after the rules that used them, so the top's floorplan found no
partition LEF, and ``make signoff`` still signed off the 1.0 partition's
configuration.

Trials
------

Five runs went wrong and were mended before the ones above. ``runs.rst``
lists them as ``spares-1``, ``spares-2``, ``spares-3``, ``signoff-1.2a``
and ``spares-5`` (the last is described under "Sign-off").

* ``spares-1``: spares placed by the detailed placer into the partition's gaps left
  pins under held M2 wires, and the router stopped with DRT-0073 (no
  access point for 8 pins of ``spare_r2c3``). The stage now finds free
  rows itself.
* ``spares-3``: with one tie cell for up to 16 loads, the tie wires spread over the
  island and coupled to the partition's wires. The rebuilt views then
  missed 1.0's by up to 2.37 ps on the ``cfg_data[10]`` setup arc at SS
  (``make compare-partition-views``): ``net1665`` gained 0.184 fF from a
  tie net, for example. With a tie cell beside each spare, the largest
  difference is 0.43 ps (``sb_dep_token[71]`` setup at SS), and every pin
  capacitance is within 0.1%.
* ``spares-2``: the top's first placement kept every island on free rows, and the band
  had none. The band row ended above the SRAMs' south edge, and 991 cells
  were more than 30 um from an island (36.6 um at most). The islands in
  the gaps mended it.
* ``signoff-1.2a``: the top's stage exports the 1.2 partition's GDS for its stream, and make
  handed the export down to the partition's stage, whose stream then
  merged its own earlier GDS. Sign-off's LVS found 6,154 cells that only
  the GDS had. The partition's stage now clears the export.

Trial of a metal-only change
----------------------------

``make trial`` claims five spares of island ``r6c6`` of the 1.2 top on a
scratch copy: the flop ``spare_r6c6_sdf0``, its load enable
``spare_r6c6_ao22_0``, the enable gate ``spare_r6c6_and2_0`` and two
inverters. The flop loads the state of ``u_xbar.push_word[999]`` while
that register and ``u_queue7.write_word[23]`` are both 1, and keeps its
own state otherwise. Its output drives only its own feedback and the next
scan input, so the function is unchanged. The stage picks the island and
the leaf nearest to each other among the 211 leaves of ``core_clk`` that
clock no SRAM, no scoreboard count or departed-token register, no
partition and no port register of the scheduler or APB (108 leaves are
kept out): ``clknet_leaf_205_core_clk``, 0.3 um from the flop. The flop
follows ``u_queue4.write_word[86]``, the nearest flop of that leaf that
drives a scan input, on its chain, and takes its scan enable.

The claimed inputs came off their tie nets, five of which lost all their
loads and were removed with their wires. Ten nets were routed with every
other net held: the five new ones (``trial_enable``,
``trial_enable_low``, ``trial_state``, ``trial_next``, ``trial_chain``)
and the five whose pins changed (the data and enable registers' outputs
``_05341_`` and ``_04223_``, the leaf, the scan enable ``net1721`` and the
chain net ``_03839_``). The router left no violation on them. The stage
found no other net of the 1.2 top changed.

===============================================  ========================
figure                                           trial
===============================================  ========================
sign-off ``frozen``, ``base_layers`` and the     PASS
rest against the 1.2 top
sign-off timing checks                           pass but ``sdc``, open on
                                                 the rows of 1.1
                                                 (``SIGNOFF PARTIAL``, 8
                                                 passed)
registers on the joined leaf                     24 before, 25 after
their arrival at SS before, after                359.0 to 359.8 ps,
                                                 359.1 to 360.6 ps
change at SS, at FF                              -0.1 to +1.1 ps,
                                                 -0.2 to +0.7 ps
the new flop at SS, FF                           360.1 ps, 187.7 ps
scan shift                                       PASS, 20 chains, 113
                                                 spares set apart (one
                                                 claimed)
SRAM clocks, planned -80 ps within 20            -86.1 ps (-93.9 to -74.9),
                                                 as in the 1.2 top
scoreboard, planned +40 ps within 20             +43.7 ps (+40.7 to +54.6),
                                                 as in the 1.2 top
scheduler port registers, within 25 ps           -16.2 to +12.7 ps
core_clk skew over the top's registers           33.6 ps over 6,348
===============================================  ========================

The offsets are those of the target report (``make targets-sitar_ord
CHECK_STAGE=trial``), against the mean arrival of the top's other
``core_clk`` registers. The margin left in each offset group is 6.1 ps
for the SRAM clocks (-93.9 ps against -100 ps) and 5.4 ps for the
scoreboard (+54.6 ps against +60 ps), as in the 1.2 top and within 0.1 ps
of 1.1's. ``make offset-analysis-sitar_ord OFFSET_STAGE=trial`` gives
the same groups against its own reference. Nothing failed in the trial.
The trial was not simulated: the claimed flop is off the function by
construction, and the bench runs on the RTL, which has no such register.
