Saturating miss counts of release 1.3
=====================================

Release 1.3 makes each ``MISS_COUNT`` hold at 0xFFFF (``interface.rst``)
in the metal and via layers of the routed 1.2 top, with its spare cells
(``spec.rst``, "Release 1.3 saturating miss counts"). ``make saturate``
runs ``flow/stage_saturate.tcl`` on ``build/sitar_ord/spares/spares.odb``
into ``build/sitar_ord/saturate``, and ``make saturate-top`` writes the
top's views from it. The partition is release 1.2's, untouched.

Budget
------

Taken from the 1.2 netlist (``spares.v``) and its placement before the
stage was written:

======================================  ==========  ==========  ==========  ==========
figure                                  count 0     count 1     count 2     count 3
======================================  ==========  ==========  ==========  ==========
loads of ``miss_event`` besides scan    3           3           2           2
bits with a true copy in the start      13 of 16    13 of 16    8 of 16     14 of 16
setup slack to the count at SS          +288.3 ps   +204.6 ps   +166.3 ps   +148.5 ps
======================================  ==========  ==========  ==========  ==========

Every flop gives only QN, so each bit is at hand inverted, and as itself
only where an inverter of the start (behind a buffer or not) already
carries it. The incrementer is a ripple of 15 stages that starts at the
loads of ``miss_event``, and its worst path runs from ``miss_event``
through every stage to bit 15.

The count registers lie at x = 2 to 21 um and y = 121 to 151 um, and the
loads of ``miss_event`` at y = 120 to 126 um. The islands nearest to them
are ``r5c0`` (13 um from count 1's centre), ``r6c0``, ``r6c1`` and
``r5c1``, with 12 logic spares each (NAND2 2, NOR2 2, INV 2, AO22 2, AND2,
OR2, AO21, OA21). The register cluster ``r3c0`` and the west column
(``r2c0``, ``r4c0``, ``r1c0``, ``r1c1``), which the specification named
for a change at the register block, lie 40 to 100 um from the counters,
since the register block's centre (14.9, 82.1) is 56 um south of the
counters' (14.9, 138.3).

Three attempts
--------------

1. A 16-input all-ones test of spares in front of each ``miss_event``
   load, an AO21 root (NOT event OR (x AND y)) and a tree of NAND2, NOR2
   and AND spares, each chosen nearest to its inputs. It used 60 spares and
   routed clean, and missed setup on every counter: count 2 by 236.4 ps,
   count 1 by 181.7, count 0 by 173.1 and count 3 by 64.1 ps. The tree put
   four x1 gates with wires of 20 to 40 um ahead of the ripple:

   ::

       463.0 v u_regs.miss_count[2][0]$_SDFF_PP0_/QN
       514.3 v rebuffer13307/Y (BUFx2_ASAP7_75t_R)
       557.4 ^ spare_r5c0_nor2_1/Y (NOR2x1_ASAP7_75t_R)
       647.7 ^ spare_r5c1_ao22_1/Y (AO22x1_ASAP7_75t_R)
       751.5 ^ spare_r5c2_ao22_0/Y (AO22x1_ASAP7_75t_R)
       835.0 ^ spare_r5c1_ao21_0/Y (AO21x1_ASAP7_75t_R)
      1515.5 ^ u_regs.miss_count[2][15]$_SDFF_PP0_/D
      -236.4   slack (VIOLATED)

2. The same tree with each spare chosen by an estimate of its arrival
   (the cells' delays and the loads of their wires). Its estimates put the
   inputs of the roots 183 to 368 ps after the count registers, against
   about 50 ps for the buffer of 1.2 that they replace, so counts 2 and 3
   could not meet timing, and the plan found no spares left within 40 um
   for count 0. It was not routed.
3. The test split over two cycles (``spec.rst``): a flag register per
   counter, a spare flop, takes the AND of bits 15 to 1, and full is the
   flag AND bit 0. The AND now has a cycle to reach the flag, and the
   incrementer sees one OR in front of its first stage. The RTL patch
   holds the flag register too. This is the released change.

The third attempt's first route shorted two routed nets at the pins of
``spare_r5c3_oa21_0``, an OA21 of a band island placed between wires in
1.2, whose held M2 wires leave its A pins no access. The stage now marks
such a spare blocked and plans again, and the second plan routed clean.
Its first sign-off run counted 62 cells removed: tie cells whose nets the
stage had deleted with their last load. Such nets now lose their wires
and stay on their tie cells.

Use
---

=====================  ====================================================
function               spares claimed
=====================  ====================================================
inverted step          4: ``r5c0``'s OR2, AO21 and both AO22
full                   4 NOR2 in ``r5c0``, ``r4c0`` and ``r5c1``
flags                  4 SDFHx1: ``spare_r5c0_sdf0``, ``spare_r5c0_sdf1``,
                       ``spare_r4c0_sdf0``, ``spare_r5c1_sdf0``
AND of bits 15 to 1    56 two-input gates
=====================  ====================================================

By kind: 19 NOR2, 13 AND2, 10 OA21, 9 AO22, 7 AO21, 5 OR2, 1 NAND2 and 4
flops, 68 in all, from 13 islands: ``r5c0`` 10, ``r5c1`` 9, ``r3c0`` 8,
``r4c0`` 8, ``r5c2`` 7, ``r6c0`` 7, ``r6c1`` 6, ``r7c0`` 5, ``r2c0`` 3,
``r1c0`` 2, and ``r1c1``, ``r5c3``, ``r6c2`` 1 each. The flags' estimated
arrivals at their flops were 255 to 477 ps after the count registers, so
count 0's tree, mapped last, reached islands up to 75 um away.
``doc/images/sitar_ord_saturate.png`` draws the claimed spares and their
nets.

``make spares-sitar_ord`` with the 1.3 rule (own checks, working build)
counts 912 spares left, ties aside, in all 54 islands. Within 30 um of
the register block 55 are left in 3 islands: 11 flops, 10 AO22, 8 NAND2,
5 NOR2, 2 AO21, 2 OR2, 9 inverters and 8 buffers, which serve a register
of up to 10 bits with its load enables, a change of up to 27 two-input
gates, or buffering of up to 8 nets. Every logic cell of the top still
lies within 27.7 um of an island.

Nets
----

The stage changed 147 nets of 1.2, all of which it names: the tie nets of
the claimed inputs, the four event nets, the count bits' nets that gained
a load, and the four scan chain links that now pass through a flag. It
added 68 nets, one for each claimed output. Sign-off counts 215 nets
rerouted. Each flag joins the nearest ``core_clk`` leaf that is in no
offset group and on no port register branch (``clknet_leaf_66`` twice,
``59`` and ``64``), and the chain of that leaf after its nearest flop.

Timing
------

The stage's own timing of its extraction, before and after (slow corner
for setup, fast for hold):

=====================================  ==========  ==========
path                                   1.2         1.3
=====================================  ==========  ==========
count 3, setup                         +148.5 ps   +76.8 ps
count 2, setup                         +166.3 ps   +54.1 ps
count 1, setup                         +204.6 ps   +47.5 ps
count 0, setup                         +288.3 ps   +121.6 ps
counts, hold                           +42.7 ps    +46.5 ps
APB read path into ``read_data[5]``    +16.0 ps    +8.4 ps
=====================================  ==========  ==========

The whole top's worst setup is the read path in both, and its worst hold
is +11.4 ps after the change.

The read path loses 7.6 ps to coupling. It gains no gate, but two of its
nets now run beside rerouted nets of the change:

=====================  ============  ============  ========================================
read path net          1.2           1.3           beside
=====================  ============  ============  ========================================
``net12096``           4.50 fF       5.90 fF       event net of count 3, a pair of count 0
``net26767``           11.30 fF      12.13 fF      a count 1 bit, a join of count 1
``net12016``           6.01 fF       6.15 fF
=====================  ============  ============  ========================================

The other 18 nets of the path moved by 0.03 fF at most.

Sign-off
--------

The record run on the working build (``signoff run
signoff/sitar_ord_saturate.toml --record``, 8 cores):

::

    PASS  frozen       8 of 8 items passed, 146 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 341 s
    FAIL  sdc          23 of 27 items passed
    SIGNOFF OPEN sitar_ord_saturate (not signed off): 30 passed; open: sdc;
        not applicable: antenna, rebuilt, record

=================================  ==============  ==============
figure                             1.2 top         1.3 top
=================================  ==============  ==============
setup slack at SS                  +22.1 ps        +14.8 ps
hold slack at FF                   +11.6 ps        +11.6 ps
cells added, removed, resized      1,960, 0, 0     0, 0, 0
nets rerouted                      1,789           215
=================================  ==============  ==============

The worst setup path of the top is now the APB read path into
``read_data[5]``, at +14.8 ps (1.2: +22.6 ps on the same path). ``sdc``
fails on the four link budget items that 1.0 to 1.2 carry as ``tool:``
rows, with the same figures. The frozen table keeps ``base_layers`` and
``clock_tree`` against 1.2, with the four flag flops listed under
``except``, since each joins a leaf as a new sink. The faults run had 18
entries; ``saturate_step_upper_only`` was added after it.

The own checks passed 11 of 11 on the working build. The scan shift set
110 unclaimed spare flops apart and traced 37,138 flops on 20 chains. The
offsets are those of 1.2 within 0.2 ps: SRAM clocks -86.2 ps (-94.0 to
-75.0) and the scoreboard +43.8 ps (+40.9 to +54.6) in the target
report, and the SRAM-to-scoreboard loop kept +26.5 ps in the offset
analysis. Flat timing met setup at +8.4 ps (func, SS, the read path) and
hold at +11.4 ps (FF), and the link budgets at +147.2 ps and +30.0 ps.

Release runs
------------

A first clean checkout of commit ``a121ee1`` built every layout with
``make SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff``, and its DEFs of
1.0 to 1.3 equal the working build's byte for byte. The partition signed
off (``SIGNOFF PASS``, 29 passed) and the own checks passed 11 of 11, but
the top's sign-off stopped on missing files:

::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/eco-1.3/src/model/ord_ref_pkg.sv
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco-1.3/synth/synth.v
    SIGNOFF FAIL sitar_ord_saturate (not signed off): 16 passed; failed: design, bench,
        coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, sdc, levels, goals,
        faults, record

The 1.3 stages read no synthesis, so nothing in ``make signoff`` built the
1.3 copy or its netlist, which the working build had from earlier
targets. ``make signoff`` now builds the release's top netlist beside the
views (commit ``91fe904``), and a second clean checkout of that commit ran
the same command in 44.5 minutes:

::

    SIGNOFF PASS ord_port_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  faults       19 of 19 items passed, 354 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sitar_ord_saturate (not signed off): 31 passed; failed: sdc; not applicable: antenna, rebuilt
    own checks: 11 passed, 0 failed

Its DEFs of 1.0, 1.1, 1.2 and 1.3 equal the working build's byte for
byte. Its 1.3 GDS has the working build's size and differs only in the
BGNLIB and BGNSTR records, which hold time stamps. The top's figures equal
the record run's: setup +14.8 ps, hold +11.6 ps, 0 cells added, removed,
resized or moved, 215 nets rerouted. ``runs/excerpts/release-1.3`` holds
the worst path of each path group from its sign-off and flat timing.

Not checked
-----------

The stage's choice of spares rests on its own delay estimates, which are
not calibrated beyond the first attempt's paths. The read path's loss to
coupling was not worked back, for example by spacing the change's nets
from it. No gate-level run exercises the flags beyond sign-off's
``gatesim``, and the flag's invariant is not proved formally in the
project.
