Closing the 1.05 GHz grade
==========================

The gap record (``2026-12-22-grade-gap.rst``) left no class missing, but
four faults stood between the first layouts and sign-off: the partition's
scan enable broke the slew limit, its window decode was too close for
flat timing, the top's planned offsets and scheduler port registers
landed off their targets from one layout to the next, and hold repair
padded the top's port paths on estimated wires. Each was traced to its
cause and mended in the flow or the grade's settings. The RTL is
unchanged. Every run used four threads.

Partition
---------

The scan enable's tree was repaired at placement without a margin, and
the flow's estimate kept it under 320 ps while sign-off's extraction read
329 ps at the FIFO rows' clock gates. Freeing ``scan_en`` for the repair
on the global routes changed nothing (the estimate saw no violation), so
that was taken out again, and the grade now repairs slew and capacitance
at placement with a fifth of each limit in hand (``slew_margin 20``), as
the top does.

The window decode is a 20-gate comparator chain launched from window copy
registers behind a clock gate. Its launch clock comes 48 ps after the
capture clock. The finish stage's threshold swaps to a 20 ps margin were
added (``flow/eco/threshold_swap.tcl``). On the rebuilt partition the
router gave 12.5 ps, which the swaps did not raise further. Sign-off's
extraction read more:

=============================  ===========  ===========
partition, sign-off            first        final
=============================  ===========  ===========
setup at SS                    +9.1 ps      +20.2 ps
hold at FF                     +11.8 ps     +9.6 ps
slew at SS                     329 ps       under 320 ps
verdict                        FAIL         PASS
=============================  ===========  ===========

Top
---

The top was laid out again on the final partition's views from its
placement, which stays the same in every run below. Each idea was judged
after the clock tree and at global route, and routed in detail only when
that looked close. The tree stage runs were made from the same placed
database in scratch folders.

==============================================  =========  =========  ===========================================
run                                             after CTS  routed     offsets at CTS (SRAM, scoreboard)
==============================================  =========  =========  ===========================================
as in 1.3                                       +26.7      stopped    -58.9, +63.4 (both beyond 20 ps)
late taps raised, builder given 25 ps less      +20.9      -40.2      -83.1, +31.5
the same, port budgets read again on wires      +35.3      -11.5      -83.1, +31.5
the same, builder given 15 ps less              +23.8      -33.2      -82.8, +42.9
the same, hold margin 10 ps                     +23.8      -9.2       -82.8, +42.9
==============================================  =========  =========  ===========================================

Setup in ps at SS in the flow, before the finish stage's swaps. The
causes:

- Each later SRAM tap loads the upper tree, so taps that met their
  target when hung ended 17 to 29 ps late. A chain more than 10 ps late is
  now taken off its upstream buffers, or up one net, and lengthened again
  (``tap_raise_limit``).
- The tree builder landed the scoreboard group 23 ps past the latency it
  was given on this placement. The grade gives it 15 ps less
  (``skew_correction``).
- The port budgets count from the register nearest the mean arrival,
  which the constraints pick when they are read. They were read before
  the tree's wires were estimated, and the pick then lay tens of ps off the
  mean at FF: one scheduler output carried four hold buffers (58 ps) with
  80.7 ps of hold on the extracted wires. The clock tree and route stages
  now read the budgets again once the wires are estimated
  (``reread_port_reference``).
- With a 15 ps hold margin, hold repair on the scheduler lanes cost the
  routed top 33 ps of setup. With 10 ps it cost 9 ps, and the extracted
  hold at FF stayed at +9.5 ps or more.
- The scheduler grant inputs still kept 18 to 32 ps of hold in hand at
  FF, in chains of hold buffers that are three times slower at SS, and
  flat timing, whose mean arrival counts the partitions' registers, read
  -3.9 ps on them. The finish stage swaps their 32 cells to SLVT, which
  gave about 8 ps of setup for 15 ps of that hold; flat timing then read
  +4.4 ps.
- The spares stage of the first run with these settings failed: with the
  4 um wire reach of 1.2, 985 nets over the islands were routed again,
  and one (``net2657``) kept a V6 cut spacing violation over the
  partitions through three router calls. With a 6 um reach 950 nets
  routed clean.
- On the extracted wires single leaves still lay up to 24 ps off: 15
  scoreboard registers at +64.4 ps against +40 ps, and three leaves of
  scheduler port registers 35 ps ahead of their group's mean. The finish
  stage now swaps such a leaf's buffer, or its driver, one threshold
  faster or slower, which keeps the routing (``flow/eco/clock_trim.tcl``).

The SRAM offset was also tried at -105 ps, as the request suggested, on
the first partition's views: the routed top missed by 14.9 ps (TNS
-866 ps), the SRAM group landed at -93.6 ps with a spread of -25 to +19 ps
and the scoreboard at +68 ps, so -80 ps stands. The loop that -105 ps was
meant to relieve, the SRAM read into the scoreboard, had 69 ps at
-80 ps on the first routed top.

Rebuilt and finished on a new machine
-------------------------------------

The figures above come from the working builds of this closure on a
machine that was then replaced; none of those databases survive. On the
new machine the committed files rebuilt both levels, and the work below
finished the grade. Every layout run used four threads.

- A clean ``make grade`` stopped at the 1.0 partition's floorplan, which
  had read the grade top's netlist: make hands a target's exported
  variables down to its prerequisites, and the grade top's floorplan
  reaches the 1.0 to 1.3 chain through the 1.3 top that it keeps the pins
  of. The grade's stage variables are now ``private``. Earlier builds had
  the 1.0 to 1.3 layouts already in place and never met it.
- The top's finish stage read -29.0 ps before its swaps and -6.0 ps after
  the threshold swaps to a 20 ps margin, on the scheduler data outputs.
  The grant inputs' swap took 24 cells here (32 on the earlier machine's
  layout). The swap of the data paths to the scheduler outputs within
  35 ps took 827 cells to SLVT and left +8.8 ps in the flow; the SLVT
  share is 15.7%, against 14.1% on the earlier machine's layout without
  this swap. Flat timing of the final layouts met
  setup with +7.3 ps at SS.
- The top's spare check failed its band rule: one island that the reach
  rule had added (``r5c14``, at x = 318 um) fell into the band with two
  buffers, where the band's islands carry eight. Such an island now gets
  the band's eight buffers (``flow/sitar_ord/spares.tcl``).
- The top's first sign-off on that layout failed ``electrical``:
  ::

      fail slew/func/SS: 1 pins over; worst rebuffer2555/A 0.3281 ns (at most 0.32)

  The net into it, ``net19264``, 57 um from a BUFx6f, was one of 976 nets
  that the spare stage released over its islands and routed again with
  every other wire held. Among them it wound to 44 fF of wire (the flow
  read 341 ps at the load); routed again alone, with the rest held, it
  took 26 fF and 141 ps. The spare stage now lists such nets after its
  finish step and routes them again alone, for up to two rounds
  (``flow/stage_spares.tcl``). At the grade top one round served; the 1.2
  layouts have no such net, and their spare and 1.3 stages rebuilt byte
  for byte as before.
- The partition's timing views are new, so ``make check-views`` now times
  them against the partition's own layout at each corner as well as the
  top's. Every arc lay within 2.41 ps of the layout at the partition and
  2.13 ps at the top, against 3 ps.

On the working build of commit ``1c5d9b8`` every own check passed
(scan shift through all 4 and 20 chains, the four-state check, targets,
flat timing in six runs, the views against the layout, the spare checks
and the offset analysis), and the top's sign-off passed every check but
the carried ``sdc`` rows and ``levels``. ``levels`` failed because the
partition's GDS had been written again (with new time stamps, the same
layout) after its own sign-off, so the partition power was also left out
of the top's total. The clean run below supersedes that run.

The clean run
-------------

A clean checkout of commit ``1c5d9b8`` was built and signed off with
``make -j3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record signoff``: releases 1.0
to 1.3 on the way, both grade levels, the grade partition's sign-off, then
the grade top's, then the own checks. It was first started with
``--release`` and stopped during the layout stages, because the top's
configuration had no row in ``runs/signoff.csv`` yet, which the record
check needs; it was resumed in the same checkout with ``--record`` and
took 88 minutes from there. Its record of the top is the committed
``runs/signoff.csv``; the partition's figures equalled the record already
there.

=============================================  ==========================================
check on the grade                             result of the clean run
=============================================  ==========================================
partition, sign-off                            ``SIGNOFF PASS``, 28 passed: setup +20.2 ps
                                               SS, hold +9.6 ps FF, power 4.68 mW, drop
                                               0.10%
top, sign-off                                  ``SIGNOFF OPEN``, 30 passed, only the four
                                               carried ``sdc`` rows open: setup +12.1 ps
                                               SS, hold +4.6 ps FF, power 176.6 mW, drop
                                               1.63%, 19 of 19 faults caught
own checks                                     10 of 10 passed
flat timing, both modes, three corners         pass: setup +7.3 ps func SS (crossbar
                                               skid into ``u_xbar.push_word``), hold
                                               +4.7 ps FF (a scan path between two
                                               ``sched_data`` registers of ``u_queue6``)
top, own targets                               SRAM group -86.6 ps (-91.7 to -76.4),
                                               scoreboard +32.8 ps (+25.1 to +41.0),
                                               SLVT 15.7%, hold buffers 4.01%, skew
                                               38.7 ps, insertion 406.9 ps
offset analysis, setup SS and hold FF          SRAM in +163.7 / +21.3 ps, out +29.8 /
                                               +105.4 ps; scoreboard in +29.8 / +7.5 ps,
                                               out +52.9 / +14.1 ps
views against the layout                       within 2.41 ps (partition) and 2.13 ps
                                               (top) at every corner
=============================================  ==========================================

The clean run's DEFs of the 1.2 partition, the 1.2 and 1.3 tops and both
grade levels equal the working build's byte for byte, and so do its
target, flat timing, offset and view reports. The excerpts of its timing
reports are in ``runs/excerpts/release-1.4``.

The release bars
----------------

The clean checkout's folder was later moved to commit ``85aa046``, whose
changes since ``1c5d9b8`` are records and documents alone, and ``make -j3
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff`` ran on its build. No
stage was built again; the sign-offs and own checks took 82 minutes.

==========  ================================================================
level       result under the release bars
==========  ================================================================
partition   ``SIGNOFF PASS``, 29 passed (the record check among them): setup
            +20.2 ps, hold +9.6 ps, 4.68 mW, each equal to its record
top         ``SIGNOFF FAIL``, 31 passed, ``sdc`` failed on its four
            link-budget items ("[0.1287, 0.5287] ns against the mean clock
            arrival at SS" for the link inputs in the functional mode),
            which the release bars don't let stand open: setup +12.1 ps,
            hold +4.6 ps, 176.59 mW, each equal to its record
own checks  10 of 10
==========  ================================================================

Release 1.3 again
-----------------

``make signoff-1.3`` ran on the working build of commit ``7e24fd4``,
whose flow is that of ``1c5d9b8``, to see that the grade's edits left the
1.0 GHz part as it was. The 1.2 partition ended ``SIGNOFF PASS`` (29
passed) and the 1.3 top ``SIGNOFF OPEN`` (31 passed, only its ``sdc`` rows
open), each with its record check passed and the recorded figures to the
last digit: setup +22.0 and +14.8 ps, hold +11.1 and +11.6 ps, 170.95 mW
for the whole block. Its own checks on the 1.3 layouts passed 11 of 11.

Releases 1.2, 1.1 and 1.0 again
-------------------------------

``make SIGNOFF_CORES=8 signoff-1.2``, then ``signoff-1.1``, then
``signoff-1.0`` ran one after another on the working build of commit
``85aa046``, whose flow is that of ``1c5d9b8``, to see that the grade's
edits left the earlier releases as they were. No stage from synthesis to
the finished layout ran again; each run wrote its release's views and ran
its own checks. Every record check passed (21 of 21 items), and the
figures below, read from each run's ``report.json``, equal the rows of
``runs/signoff.csv`` to the last digit. Each top was open only on the four
``sdc`` items listed in ``signoff/pending``, with the figures given there
(23 of 27 items passed).

=============================  =========================  ========  ========  ========  ==========  ========
configuration                  verdict                    setup ps  hold ps   mW        own checks  minutes
=============================  =========================  ========  ========  ========  ==========  ========
``ord_port_spares`` (1.2)      ``SIGNOFF PASS``, 29       +22.0     +11.1     4.672     10 of 10    73
``sitar_ord_spares`` (1.2)     ``SIGNOFF OPEN``, 31       +22.1     +11.6     170.94
``ord_port`` (1.1)             ``SIGNOFF PASS``, 28       +22.0     +11.0     4.672     7 of 7      70
``sitar_ord_lane_hold`` (1.1)  ``SIGNOFF OPEN``, 30       +26.0     +11.6     170.93
``ord_port`` (1.0)             ``SIGNOFF PASS``, 28       +22.0     +11.0     4.672     7 of 7      62
``sitar_ord`` (1.0)            ``SIGNOFF OPEN``, 29       +29.9     +11.6     170.91
=============================  =========================  ========  ========  ========  ==========  ========

The minutes are each make target's whole time, views and own checks
included.

The bench check without the link period
---------------------------------------

Review row G2 says that the locked bench, run at the grade's core period
without ``+link_period_ns``, would not run the links at their own period.
Scratch copies of both grade configurations, whose design descriptions had
every ``+link_period_ns=0.9997`` taken out (``sed`` on copies under
``build/scratch/g2``, not committed), were run with ``--only bench``
(sign-off 1.6d, two cores, 97 s each). Both failed, and on the link clocks
alone:

::

    partition  FAIL  bench  15 of 16 items passed
               fail clock/lclk: period_ns is 0.9997; the runs applied 0.9521 ns
    top        FAIL  bench  16 of 20 items passed
               fail clock/lclk0: period_ns is 0.9997; the runs applied 0.9517 ns
               fail clock/lclk1: period_ns is 0.9997; the runs applied 0.9523 ns
               fail clock/lclk2: period_ns is 0.9997; the runs applied 0.9519 ns
               fail clock/lclk3: period_ns is 0.9997; the runs applied 0.9521 ns
