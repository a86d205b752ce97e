Releases
========

Release 1.5
-----------

Release 1.5 is the 1.05 GHz grade with the link readies and the APB answer
dropping at once on reset (``spec.rst``, "Resets and crossings"), from a
patch on the 1.4 copy, with both levels laid out anew inside the kept
outlines and pins, and hand-off constraints written with every corner
loaded. Its layout holds hold at FF after the finish stage's ECO, the
scoreboard's +40 ps offset for every register, every input buffer of the
top within 10 um of its pin, and views within 3 ps of the layout at every
corner. A clean checkout of commit ``1b1433d`` was built
with ``make -j2 grade`` and signed off under the release bars with ``make
-j3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff`` (``runs/2026-12-23-port-buffers.rst``),
after a run with ``--record`` on the working build renewed
``runs/signoff.csv``.

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS``, 28 passed, the record check among them; lock not applicable in the clean checkout (``signoff/ord_port_handshake.toml``)
top         ``SIGNOFF FAIL``, 30 passed, failed only on the four ``sdc`` link-budget items, open with ``tool:`` reasons (``signoff/sitar_ord_handshake.toml``)
==========  ==============================================================

Known misses and weaknesses of 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The view writer times an input's wire to its first cell for a step
  alone, so a view asks too little setup of an input with a long wire
  when it is driven slowly. The top's input buffers stand within 10 um
  of their pins and its views lie within 1.1 ps of the layout; the
  partition was not laid out again, and its ``scan_in[0]``, whose buffer
  stands 64 um from its pin, differs by 2.51 ps at SS, within the check's
  3 ps.
* The partition's worst setup path is the reset-to-ready bound, +1.3 ps,
  and the top's is its reset bound from ``lrst2_n``, +21.4 ps.
* The path from ``prst_n`` to ``apb_pready`` is not bounded in the
  constraints (0.58 ns at SS, measured).
* ``make hold-repair-trial``, which runs the finish stage's hold repair
  with a 9 ps margin on a copy of the finished top, fails: it brings the
  endpoints under that margin from 74 to 60 and then has nothing more to
  swap; the five worst left are scan inputs of scheduler-lane registers.
  The repair cannot add cells, so a hold miss on a path without a cell to
  swap, such as a direct scan link, would stop the finish stage rather
  than be mended.
* Releases 1.0 to 1.3 were not signed off again with this flow.

Release 1.4
-----------

Release 1.4 of Sitar-ORD is the 1.05 GHz grade: ``core_clk`` at 0.952 ns,
the links at 0.9997 ns, release 1.3's function from the same RTL, and
both levels laid out anew from the 1.3 netlists inside the kept outlines
and pins (``spec.rst``, "Release 1.4 speed grade"). Release 1.3 stays the
1.0 GHz part. The grade's figures come from a clean checkout of commit
``1c5d9b8``, built and signed off with ``make -j3 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record signoff`` (``runs/2026-12-22-grade-closure.rst``).
That run was first started with ``--release`` and stopped during the
layout stages, since the top's configuration had no row in
``runs/signoff.csv`` yet, which the release bars' record check needs; it
was then resumed in the same checkout with ``--record``, the finished
stages kept by their content stamps. A run under the release bars followed later on that checkout's build,
after it was moved to commit ``85aa046`` (records and documents only
since ``1c5d9b8``): ``make -j3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release
signoff`` built no stage again and took 82 minutes. The partition ended
``SIGNOFF PASS`` with 29 passed, the record check among them; the top
ended ``SIGNOFF FAIL`` with 31 passed and only ``sdc`` failed, on the
same four link-budget items, since the release bars allow nothing open;
every figure equalled the record to the last digit, and the own checks
passed 10 of 10. The whole run took 88 minutes after the resumption, and its own checks passed 10 of 10. Its DEFs of the 1.2 partition, the 1.2 and 1.3 tops and both grade levels, and its target, flat timing, offset and view reports, equal those of the working build.

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS``, 28 passed with ``--record`` and 29 under the release bars (``signoff/ord_port_grade.toml``)
top         every check passes but ``sdc``, open on the link budgets in both modes as in 1.0 to 1.3: ``SIGNOFF OPEN``, 30 passed, with ``--record``, and ``SIGNOFF FAIL``, 31 passed, under the release bars (``signoff/sitar_ord_grade.toml``)
==========  ==============================================================

Each grade configuration includes its level's locked limits, times the
grade's functional constraints and its level's shift constraints, and
keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` against the 1.2
partition and the 1.3 top in its ``[frozen]`` table. The design
descriptions run ``core_clk`` at 0.952 ns and the links at 0.9997 ns, so
the bench, gate-level and power runs are at the grade's clocks; the
bench reaches that ratio only with ``eco/grade_bench.patch``
(``verification.rst``). The top's configuration carries the ``sdc`` rows
of 1.0 to 1.3 for the same cause, early rows included, and its faults file
plants the nine lane hold and ten saturation faults in the 1.4 copy.

================================  ===================  ===================
figure                            1.3 at 1.0 GHz       1.4 at 1.05 GHz
================================  ===================  ===================
partition setup, hold             +22.0, +11.1 ps      +20.2, +9.6 ps
top setup, hold                   +14.8, +11.6 ps      +12.1, +4.6 ps
flat setup, hold                  +8.4, +11.4 ps       +7.3, +4.7 ps
SRAM read into the scoreboard     +26.5 ps             +29.8 ps
SLVT share, partition and top     3.8%, 12.0%          5.4%, 15.7%
hold buffers, partition and top   5.82%, 4.71%         5.54%, 4.01%
power of the whole block          170.9 mW             176.6 mW
throughput per core cycle         3.93                 3.75
================================  ===================  ===================

No report called for an RTL change. The top's worst setup path is the
crossbar skid's pointer into ``u_xbar.push_word``, the partition's the
input ``fab_cpl_ready`` into the fabric bus register, and the worst hold
path at both the top and in flat timing is a scan shift path between two
``sched_data`` registers of ``u_queue6``. Both are SLVT since the finish
stage's swap of the scheduler output paths, which takes their launch
registers too, and their clocks arrive 32 ps apart at FF (203 and 235 ps).

``make views`` writes the grade's views into ``build/LEVEL/views-1.4``;
``make grade-pictures`` draws the layouts.

Release 1.3 still signs off as released: ``make signoff-1.3``, run again
on the working build of commit ``7e24fd4`` (whose flow is that of
``1c5d9b8``), gave the 1.2 partition ``SIGNOFF PASS`` (29 passed) and the
1.3 top ``SIGNOFF OPEN`` (31 passed, only its ``sdc`` rows open), each
with its record check passed and the recorded figures to the last digit:
setup +22.0 and +14.8 ps, hold +11.1 and +11.6 ps, 170.95 mW for the
whole block. Its own checks on the 1.3 layouts passed 11 of 11. Releases 1.2, 1.1
and 1.0 were signed off again one after another on the working build of
commit ``85aa046``, whose flow is that of ``1c5d9b8``; each record check
passed, with the recorded setup, hold and power to the last digit:

=======================  ===========================================================
target                   result
=======================  ===========================================================
``make signoff-1.2``     partition ``SIGNOFF PASS`` (29 passed), 1.2 top ``SIGNOFF
                         OPEN`` (31 passed, only its ``sdc`` rows open), own checks
                         10 of 10, in 73 minutes
``make signoff-1.1``     partition ``SIGNOFF PASS`` (28 passed), 1.1 top ``SIGNOFF
                         OPEN`` (30 passed, only its ``sdc`` rows open), own checks 7
                         of 7, in 70 minutes
``make signoff-1.0``     partition ``SIGNOFF PASS`` (28 passed), 1.0 top ``SIGNOFF
                         OPEN`` (29 passed, only its ``sdc`` rows open), own checks 7
                         of 7, in 62 minutes
=======================  ===========================================================

Each run's time includes writing the release's views and its own checks;
no stage from synthesis to the finished layout was run again.

Known misses and weaknesses of 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top is not signed off, for the sdc check's reading of the link
  budgets, as in 1.0 to 1.3; the rows were tried again and still fail.
* Hold is thin at the top: +4.6 ps at FF in sign-off and +4.7 ps in
  flat timing, on a scan shift path between scheduler port registers in
  the functional mode. The flow's hold margin is 10 ps, but the finish
  stage's SLVT swaps and clock trims come after the hold repair, and no
  hold repair follows them.
* The tree builder's landing of the scoreboard group is corrected by a
  figure measured on this placement (``skew_correction``, 15 ps), not by a
  model. A new placement may need it measured again.
* The finish stage swaps 827 cells on the scheduler output paths to SLVT,
  a blunt fix for paths within 35 ps of their budget; the share stays at
  15.7% against 25%.
* Flat timing's setup margin is 7.3 ps at SS; the grade's margins are
  thinner everywhere than 1.3's at 1.0 GHz.
* The throughput per core cycle drops with the period, because the links
  keep their rate; per second it is the same as 1.3's.
* The weaknesses of 1.3 and the releases before still hold, but for those
  of its metal-only change, which the grade does not carry: its
  saturation is synthesized logic.

Release 1.3
-----------

Release 1.3 of Sitar-ORD is commit ``91fe904``. Each ``MISS_COUNT`` now
saturates at 0xFFFF (``interface.rst``), made in the metal and via layers
of the routed 1.2 top with its spare cells (``spec.rst``, "Release 1.3
saturating miss counts"). The partition is that of release 1.2. The RTL,
model and bench change is a patch pair in ``eco/`` applied after the lane
hold patches to a copy of its own, ``build/eco-1.3``, with its own design
description, synthesis and make targets, so that the 1.1 copy and
everything built from it stay as they were. ``flow/stage_saturate.tcl``
claims 68 spares of the routed 1.2 top into ``build/sitar_ord/saturate``
and writes the top's views from there. A clean checkout of the commit was
built and signed off with ``make SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release
signoff`` in 45 minutes, after a record run on the working build
(``runs/2026-12-22-saturate.rst``). Its DEFs of 1.0 to 1.3 equal the
working build's byte for byte, and its GDS differ only in their time
stamps. A first clean run, of commit ``a121ee1``, built the same layouts
but stopped at the top's sign-off, since ``make signoff`` did not yet
build the 1.3 copy and its synthesis, which sign-off reads.

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS`` under the release bars, 29 passed
            (``signoff/ord_port_spares.toml``, the configuration of 1.2)
top         every check passes but ``sdc``, open on the link budgets in
            both modes as in 1.0 to 1.2: ``SIGNOFF OPEN`` with
            ``--record`` (30 passed), and ``SIGNOFF FAIL`` under the
            release bars, which allow nothing open (31 passed). The top is
            therefore not signed off.
==========  ==============================================================

The top's configuration, ``signoff/sitar_ord_saturate.toml``, includes
the locked limits and a ``[frozen]`` table against the 1.2 top that keeps
the base layers, ports, pins, pin order, outline, placement and clock
tree. Its four flag flops are the clock tree's named exception, since
each joins a leaf as a new sink. The logic is not kept, because claimed
spares now carry the saturation, which ``equiv`` proves against the
patched RTL's synthesis and ``rtl`` against its Verilog. Its goals allow
no cell added, removed, resized or moved, bound the nets rerouted to the
215 of the first run, and keep setup and hold at 0 or more and within 20
ps of 1.2's. It carries the 1.2 top's ``sdc`` rows for the same cause,
early rows included, and its faults file plants the nine lane hold faults
and ten in the saturation.

================================  ====================
figure                            top, 1.2 and 1.3
================================  ====================
spares claimed                    68: 64 logic, 4 flops
nets rerouted                     1,789 and 215
setup slack                       +22.1 ps, +14.8 ps
hold slack                        +11.6 ps, +11.6 ps
miss count increment paths        +148.5 to +288.3 ps, +47.5 to +121.6 ps
================================  ====================

The worst setup path is the APB read path into ``read_data[5]``, which
gained no gate but lost 7.8 ps to coupling from the change's nets
(+22.6 to +14.8 ps). The SRAM-to-scoreboard loop and every offset group
are as in 1.2.

The spares of the register block did not serve this change, since the
counters sit 56 um north of it. The change drew on 13 islands, and
``make spares-sitar_ord`` reports 912 spares left, 55 of them within 30 um
of the register block: enough for a register of up to 10 bits with load
enables or for 27 two-input gates, not for a second change of this kind
there (``integration.rst``, "Metal-only changes").

Releases 1.2, 1.1 and 1.0 still sign off as released. On the working
build of this commit, whose layouts of 1.0 to 1.2 equal the release
build's:

=======================  ===========================================================
target                   result
=======================  ===========================================================
``make signoff-1.2``     partition ``SIGNOFF PASS`` (29 passed), 1.2 top ``SIGNOFF
                         OPEN`` (31 passed, only its ``sdc`` rows open), own checks
                         10 of 10, in 33 minutes
``make signoff-1.1``     partition ``SIGNOFF PASS`` (28 passed), 1.1 top ``SIGNOFF
                         OPEN`` (30 passed, only its ``sdc`` rows open), own checks 7
                         of 7, in 28 minutes
``make signoff-1.0``     partition ``SIGNOFF PASS`` (28 passed), 1.0 top ``SIGNOFF
                         OPEN`` (29 passed, only its ``sdc`` rows open), own checks 7
                         of 7, in 29 minutes
=======================  ===========================================================

``make views`` writes the 1.3 views into ``build/LEVEL/views``, the
partition's equal to 1.2's, with ``sitar_ord_spares.txt`` listing the
spares left. ``make signoff-1.2`` writes the 1.2 top's views into
``build/sitar_ord/views-1.2``.

Known misses and weaknesses of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top is not signed off, for the sdc check's reading of the link
  budgets, as in 1.0 to 1.2.
* The top's setup slack fell from +22.1 to +14.8 ps at SS, on the APB
  read path, from coupling to the change's rerouted nets. Spacing them from
  the path's nets was not tried.
* The change uses a flag register that the request did not foresee: a
  direct all-ones test in front of the incrementer, the request's form,
  missed setup by up to 236 ps in a routed attempt. The four flag flops
  join clock leaves and scan chains, so the clock tree keeps its cells but
  gains four sinks, and each of four chains gains a flop.
* The counters' trees reach islands up to 75 um away, as far as ``r1c0``,
  since the islands beside the counters hold 12 logic spares each. Their
  wires load the count registers' outputs; the increment paths still keep
  47.5 ps or more.
* One spare (``spare_r5c3_oa21_0``) can't be reached under the held M2
  wires of its island and is left unclaimed.
* A ``DESC_COUNT`` that saturates at 32 bits and a lane hold one cycle
  late are caught by no run of the top bench and have no fault entries.
* The APB unit bench still fails on the 1.1 copy, where it lists
  ``LANE_HOLD``'s address as unmapped. Only the 1.3 copy's version is
  corrected.
* The saturation stage repeats code of the trial (the environment checks
  and the step runner), since a shared file would change the inputs of
  the released 1.2 stages.
* The weaknesses of 1.2 and 1.1 below still hold.

Release 1.2
-----------

Release 1.2 of Sitar-ORD is commit ``8f91528``. It adds islands of
spare cells to both levels, so that a later change can be made in the
metal layers alone (``spec.rst``, "Release 1.2 spare cells"), and changes
nothing else in the design. The released databases and their scripts stay
as they were: ``make`` still builds release 1.0 and the 1.1 ECO first, and
their configurations are unchanged. The spare stage,
``flow/stage_spares.tcl``, adds the partition's islands to the routed 1.0
partition and the top's to the routed 1.1 top, each into a folder of its
own (``build/LEVEL/spares``), and writes the level's views from there. The
1.2 top reads the 1.2 partition's views and GDS. A clean checkout of the
commit was built and signed off with ``make SIGNOFF_FLAGS=--release
signoff`` in 41 minutes, after record runs on a working build of
the same layouts (``runs/2026-12-21-spares.rst``).

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS``, under the release bars
            (``signoff/ord_port_spares.toml``)
top         every check passes but ``sdc``, open on the link budgets in
            both modes as in 1.0 and 1.1: ``SIGNOFF OPEN`` with
            ``--record`` (30 passed), and ``SIGNOFF FAIL`` under the
            release bars, which allow nothing open (31
            passed). The top is therefore not signed off.
==========  ==============================================================

Each level's configuration includes the same locked limits as 1.0, carries
the pending rows that 1.1 carried for the same cause, and has a
``[frozen]`` table against its start (the 1.0 partition, the 1.1 top):
ports, pins, pin order, outline, placement, clock tree and logic, with the
spares as the one exception to the logic, named with its reason. Its goals
bound the cells added to the spare and tie count of the specification
(1,152 and 1,960), none removed, resized or moved, and the nets rerouted to
the new tie nets and, at the top, the nets that the stage names. Setup
and hold are bounded to 1.1's within the record's tolerance of 2% of the
period.

================================  ====================  ====================
figure                            partition             top
================================  ====================  ====================
islands, spare cells, ties        24, 576, 576          54, 980, 980
spare area, share of cell area    77.68 um2, 1.63%      115.31 um2, 1.71%
farthest logic cell               28.6 um               27.6 um
nets of the start rerouted        0                     809
setup slack, 1.1 and 1.2          +22.0 ps, +22.0 ps    +26.0 ps, +22.1 ps
hold slack, 1.1 and 1.2           +11.0 ps, +11.1 ps    +11.6 ps, +11.6 ps
================================  ====================  ====================

The partition kept every wire of 1.0, and its rebuilt views equal 1.0's:
every timing table within 0.43 ps, every pin capacitance within 0.1%, the
insertion records within 0.1 ps and the LEF equal, the cell's area aside
(``make compare-partition-views``). At every mode and corner its setup and
hold slack moved by at most 0.7 ps. At the top the band's rows are covered
by M2 wires, so 23 islands went into the gaps between cells and the nets
over them were routed again, with the clock trunks' spacing held
(``runs/2026-12-21-spares.rst``).

``make trial`` claimed a spare flop with its load enable on a scratch copy
of the 1.2 top in a metal-only change. Sign-off's frozen check kept its
base layers, its timing passed with only the ``sdc`` rows open, the scan
shift passed, and the joined leaf's arrivals moved by at most 1.1 ps
(``runs/2026-12-21-spares.rst``, "Trial of a metal-only change").
``integration.rst`` gives the method as the first step of a metal-only
change.

Releases 1.1 and 1.0 still sign off as released. On the working build of
this commit, whose 1.0 and 1.1 layouts equal the release build's and those
of the 1.1 release build, ``make signoff-1.1`` ended with the partition
``SIGNOFF PASS``, the 1.1 top ``SIGNOFF OPEN`` (30 passed, only its
``sdc`` rows open, every figure within its record) and the own checks 7 of
7, in 31 minutes. ``make signoff-1.0`` ended with the partition
``SIGNOFF PASS``, the 1.0 top ``SIGNOFF OPEN`` (29 passed, only its
``sdc`` rows open) and the own checks 7 of 7, in 30 minutes.

``make views`` writes the 1.2 views of both levels into
``build/LEVEL/views``, with ``LEVEL_spares.txt``, the spare list.
``RELEASE=1.1`` and ``RELEASE=1.0`` write an earlier release's views into
folders of their own, and ``make signoff-1.1`` and ``make signoff-1.0``
sign that release off with its own configurations.

Known misses and weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top is not signed off, for the sdc check's reading of the link
  budgets, as in 1.0 and 1.1.
* At the top 809 nets of 1.1 were routed again, since the
  band offered no free row; the record names them.
* The top's setup slack at SS fell from +26.0 to +22.1 ps. Its worst path
  is now the SRAM-to-scoreboard loop (SRAM B of queue 7 into
  ``u_scoreboard.departed[377]``), which lost 8.4 ps in the offset analysis
  (+34.9 to +26.5 ps): a dozen nets along it gained 0.2 to 2.2 fF of
  coupling from the nets routed again and the spare wiring in the band.
  The APB read path lost 3.4 ps (+26.0 to +22.6 ps at sign-off).
* The farthest logic cell lies 28.6 um from an island in the partition and
  27.6 um at the top, against 30 um.
* The spares are not exercised by any simulation. The bench runs on the
  RTL, which holds none; sign-off's gate-level runs and equivalence check
  passed on the netlists that contain them, where they drive nothing.
* The spare and trial stages repeat code of the released stages (the GDS
  stream and the search for endpoints without a check), since a change to
  a shared file would rebuild the released layouts. The header and step
  runner of the two new stages repeat each other too.
* The weaknesses of 1.1 below still hold.

Release 1.1
-----------

Release 1.1 of Sitar-ORD is commit ``4209bf4``. It adds the ``LANE_HOLD``
register (``interface.rst``, "Lane hold") as an ECO on the routed top of
release 1.0, and changes nothing else. The 1.0 RTL, flow scripts and
database stay as they were, so ``make`` still builds the 1.0 database
first. The RTL, model and bench change is a pair of patches in ``eco/``,
which ``make`` applies to a copy in ``build/eco/src``. The ECO stage,
``flow/stage_lane_hold.tcl``, writes its own database, GDS, netlist and
extraction into ``build/sitar_ord/eco`` and overwrites no file that the
1.0 sign-off reads. The partition is not touched: its 1.0 database, views
and sign-off serve the 1.1 top. A clean checkout of the commit was built
and signed off, both levels under the release bars, with ``make
SIGNOFF_FLAGS=--release signoff`` in 52 minutes. The top's record run was
made on a working build of the same layouts
(``runs/2026-12-21-lane-hold.rst``). Later commits add records,
documents and a helper shared by the picture scripts.

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS``, under the release bars
top         every check passes but ``sdc``, open on the link budgets in
            both modes as in 1.0: ``SIGNOFF OPEN`` with ``--record`` (29
            passed), and ``SIGNOFF FAIL`` under the release bars, which
            allow nothing open. The top is therefore not signed off.
==========  ==============================================================

The top is signed off as the ECO with ``signoff/sitar_ord_lane_hold.toml``,
which includes the same locked limits as 1.0. Its frozen table holds the
ports, pins, pin order, outline and placement of the 1.0 layout, with no
exception, and its goals bound what the patch decides: 212 cells were
added against a bound of 300, none removed, resized or moved, and the
router rewired 1,196 nets against 1,800. Sign-off's ``equiv`` proves the
ECO netlist equal to the patched RTL's synthesis, register by register,
and ``rtl`` to the patched RTL. Every own check passes on the 1.1 layouts
with the 1.0 partition: scan shift through all 24 chains (the new
registers on chain 1), the four-state check on the patched RTL, the
targets of both levels with the clock offsets, flat timing in both modes
at SS, TT and FF, and the top's views against its layout.

Release 1.0 still rebuilds from this commit: ``make signoff-1.0`` signed
off the 1.0 layouts with the 1.0 configuration as at its release
(partition ``SIGNOFF PASS``, top ``SIGNOFF OPEN`` with 29 passed and only
its ``sdc`` rows open, every figure within its record) and ran the own
checks on them.

``make views`` writes the 1.1 views of the top into
``build/sitar_ord/views`` from the ECO database. The partition's views and
the pin order are those of 1.0. ``doc/integration.rst`` gives the new
register and what a user of the block must do about it.

Setup slack of the top
~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of the 1.1 top at SS (+26.0 ps at sign-off) is the
APB read path from ``u_apb_bridge.access_address[5]`` into
``u_regs.read_data[5]``, a crossing from ``pclk`` to ``core_clk`` that the
constraints bound at 800 ps. The ECO's read-back OR before
``read_data[5]`` lies at its end and took 30 ps of its slack (+49.3 ps to
+19.9 ps in the flow's own timing).

In 1.0 the worst path ran from ``sched_gnt[6]`` to ``u_queue6.grant``
(+29.9 ps at sign-off), and in 1.1 it is still the worst ``core_clk`` path
(+29.8 ps at sign-off at SS, and the worst of all at TT and FF).
The scheduler's input budget of 650 ps counts from the latest derated
clock arrival at the scheduler's port registers (366.0 ps), while the
grant register's own clock is taken 51 ps earlier under the 5% derate.
Of the rest of the period, the uncertainty takes 30 ps, the setup time 28
ps, the input buffer and the AND3 before the register 106 ps, and three
hold buffers 104 ps. Those buffers serve the grant register's own hold
check at FF, where the input may change 0 ps after the reference edge:
with them that check has 50.0 ps of slack, and their three delays add up
to 49.6 ps, so without them it would stand near zero, under the flow's
15 ps margin. ``sched_gnt[E]`` feeds only ``u_queueE.grant`` and
``u_queueE.gnt_err``, and nothing of the scoreboard or its +40 ps offset
is on the path.

Drivers without parasitics in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing joins the two levels' parasitics of every net that crosses a
partition pin, and it fails if either level's part of such a net is
missing or if any other driver on a timed path has no parasitics. On the
layouts of both releases 388 drivers have no parasitics, and none of them
drives a load: 352 unused carry outputs (``CON``) of full adders, 20 tie
cells and 16 leaf buffers of the top's ``core_clk`` tree that reach no
registers. The router draws no wire on a net without a load, and the
views of both levels confirm that no such net has one, so the zero load
that the timer gives these drivers is exact and the flat figures stand.
The carry outputs lie on timed paths through the adders' sum outputs,
while the tie cells and the empty clock buffers lie on none. Each run
lists these drivers with their reasons in ``parasitics_MODE_CORNER.txt``
beside its paths, and ``make flat-timing-bad-parasitics`` shows the check
failing on a boundary net with one level's part left out.

Known misses and weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top is not signed off, for the sdc check's reading of the link
  budgets, as in 1.0 (below).
* Six upper buffers of the top's ``core_clk`` tree drive only the 16
  empty leaf buffers above, and 18 leaf nets have neither driver nor
  load. They cost a little area and power and no timing. They are part of
  the 1.0 layout, which the ECO keeps.
* The ``LANE_HOLD`` write takes effect at the core about 36 cycles before
  the APB write ends, so the bench can't see a hold that is a few cycles
  late (``verification.rst``).
* The weaknesses of 1.0 below still hold.

Release 1.0
-----------

Release 1.0 of Sitar-ORD is commit ``9bb1e46``. Its RTL is the one frozen
at ``491850b``. A clean checkout of the commit, with an empty build folder,
was built from the RTL to GDS and views by ``make signoff``, and both levels
were signed off on that build (``runs/2026-12-21-release.rst``). The
figures of the release stand in the README's targets table, each with the
run that made it. Later commits add records and documents only.

Views
~~~~~

``make views`` writes the hand-off set of each level into
``build/LEVEL/views``; for release 1.0, ``make signoff-1.0`` writes the
top's into ``build/sitar_ord/views-1.0``. ``doc/integration.rst`` says how each file was made
and how to use it.

=============================  ==========================================
file                           contents
=============================  ==========================================
``LEVEL.gds``                  layout, partitions streamed into the top
``LEVEL.lef``                  abstract
``LEVEL.v``                    netlist without fill and taps
``LEVEL_CORNER.lib``           timing view at ``slow``, ``typical`` and
                               ``fast``
``LEVEL_CORNER.spef``          parasitics of each view's extraction
``LEVEL_CORNER.insertion``     mean clock arrival behind each clock pin
``LEVEL_func.sdc``,            constraints of both modes
``LEVEL_shift.sdc``
``LEVEL_scan_chains.txt``      scan chains in shift order
``LEVEL_pins.txt``             pin order of each edge
=============================  ==========================================

Sign-off
~~~~~~~~

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS``, under the release bars
top         every check passes but ``sdc``, open on the link budgets in
            both modes for the reason below: ``SIGNOFF OPEN`` with
            ``--record`` (28 passed), and ``SIGNOFF FAIL`` under the
            release bars, which allow nothing open (29 passed, ``sdc``
            failed)
==========  ==============================================================

Every own check passes on the release build: scan shift through all
chains of both levels, the four-state check, the targets of both levels
with the clock offsets, flat timing of both levels in both modes at SS, TT
and FF, and the top's timing views against its layout.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's link budgets count from the partitions' link registers, as the
  requirements give them. Sign-off's ``sdc`` check reads a budget against
  the mean arrival at the level's own registers, which the top's ``lclkN``
  doesn't reach, and refuses these budgets. Flat timing stands in and
  meets them (setup +151.6 ps at SS, hold +30.1 ps at FF).
* The top holds 27,467 cells against the requirements' estimate of 17,000,
  within its locked ceiling of 34,000 (``spec.rst``, "Levels").
* Every figure on an SRAM path rests on the macro's typical timing view,
  with twice the derate.
* The testbench's gaps and the mutants that survive are listed in
  ``verification.rst``. Scan is exercised on the netlists by the scan
  shift check, not by the testbench.
* The scan chain file has not been read by a pattern tool.
* The partition's own Liberty views are not compared with its layout; the
  view check covers the top.

Rebuilding
----------

You need the tools named in ``tools/README.rst``, the ASAP7 platform under
``$FLOW_HOME`` and the ``signoff`` command. From a clean checkout, with the
locked limits beside it as sign-off expects:

::

    make signoff                            # 1.1: build, ECO, sign off both levels, own checks
    make signoff SIGNOFF_FLAGS=--release    # the release bars, in a run of its own
    make signoff-1.0                        # the same for release 1.0
    make views                              # the hand-off views only

The layout runs at a fixed four threads a stage, and a rebuild repeats
the release's layouts exactly: the 1.0 release build's finished DEF and
netlist of each level equalled those of an earlier build of the same flow
byte for byte, and the 1.1 build's 1.0 layouts gave the same timing as the
1.0 release (+29.7 ps setup and +11.4 ps hold at the finishing stage).
