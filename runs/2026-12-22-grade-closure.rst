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

Where the grade stands
----------------------

The figures above and below come from the working builds of this closure
on a machine that was then replaced; none of those databases survive.
The committed files rebuild them, and the partition's grade chain ran
again from its synthesized netlist on the new machine (floorplan to
views in about three minutes at four threads).

=============================================  ==========================================
check on the grade                             last result
=============================================  ==========================================
partition, full sign-off with ``--record``     ``SIGNOFF PASS``, setup +20.2 ps SS,
                                               hold +9.6 ps FF (``runs/signoff.csv``)
partition, own targets and spares              pass: utilization 57.9%, SLVT 5.4%, hold
                                               buffers 5.54%, skew 25.7 ps, insertion
                                               240.5 ps; spare reach 26.8 um, 1.65%
top, sign-off ``--only slack,clocks,``         pass but the carried ``sdc`` rows: setup
``electrical,frozen,corners``                  +11.0 ps (crossbar skid), hold +7.2 ps FF
top, own targets                               pass: SRAM group -86.6 ps (-91.7 to
                                               -76.4), scoreboard +32.8 ps (+25.1 to
                                               +41.2), SLVT 14.1%, hold buffers 4.01%,
                                               skew 38.7 ps, insertion 406.9 ps,
                                               starting utilization 52.3%
flat timing, both modes, three corners         FAIL: func SS setup -1.6 ps from
                                               ``u_queue3`` ``sched_data[90]`` to the
                                               output ``sched_data[426]``; the other
                                               five runs pass, worst hold +7.2 ps FF
                                               (``sched_gnt[3]`` to the grant register)
top, full sign-off                             not run
own checks (scan shift, four-state check,      not run on the final grade layouts
views against layout, offset analysis)
views, pictures, clean release run             not made
=============================================  ==========================================

The open flat path is a scheduler data output: the register sits in the
queue's band and the budget counts from the mean arrival over the
partitions' registers too, which sign-off's run of the top alone does not
see (the same reason as the grant inputs above). It is the next fix,
at its cause in the finish stage's swaps, before the top's full sign-off.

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
