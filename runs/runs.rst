Runs
====

One row for each run that decided something. Slack is in ps at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps setup uncertainty;
before a clock tree it is taken with ideal clocks and the planned offsets
as ideal latencies, and hold figures are not judged. Overflow is the global
placer's final density overflow until a global route exists, and then the
global router's overflow in tracks. From the clock tree on, hold is the
worst of the slow and fast corners. A routed layout with shorts is timed
on estimates from its global routes. Area is the
placed cells' area without fill and taps. Each record named in the last
column says what was run, what failed and what followed.

.. list-table::
   :header-rows: 1
   :widths: 14 9 11 8 9 8 8 6 9 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - synth-16
     - ord_port
     - synthesis
     - -130
     - -11,818
     - n/a
     - n/a
     - n/a
     - 2,498
     - ``2026-12-20-sizing.rst``
   * - synth-30
     - ord_port
     - synthesis
     - -84
     - -5,401
     - n/a
     - n/a
     - n/a
     - 3,636
     - ``2026-12-20-sizing.rst``
   * - place-66
     - ord_port
     - placement
     - +22.1
     - 0
     - -6.7
     - 0.099
     - n/a
     - 4,312
     - ``2026-12-20-trial-placement.rst``
   * - place-72
     - ord_port
     - placement
     - +42.9
     - 0
     - -6.7
     - 0.099
     - n/a
     - 4,317
     - ``2026-12-20-trial-placement.rst``
   * - top-2
     - sitar_ord
     - placement
     - -56.1
     - -1,216
     - -28.3
     - n/a
     - n/a
     - n/a
     - ``2026-12-20-trial-placement.rst``
   * - top-5
     - sitar_ord
     - placement
     - -320.0
     - -15,206
     - -42.9
     - n/a
     - n/a
     - n/a
     - ``2026-12-20-trial-placement.rst``
   * - top-8
     - sitar_ord
     - placement
     - -152.2
     - -3,779
     - -38.2
     - n/a
     - n/a
     - n/a
     - ``2026-12-20-trial-placement.rst``
   * - top-10
     - sitar_ord
     - placement
     - -308.4
     - -6,094
     - -46.1
     - 0.099
     - n/a
     - 5,983
     - ``2026-12-20-trial-placement.rst``
   * - place-72r
     - ord_port
     - placement
     - +45.9
     - 0
     - -6.7
     - 0.099
     - n/a
     - 4,325
     - ``2026-12-20-trial-placement.rst``
   * - top-11
     - sitar_ord
     - placement
     - +10.7
     - 0
     - -46.7
     - 0.099
     - n/a
     - 5,924
     - ``2026-12-20-trial-placement.rst``
   * - top-12
     - sitar_ord
     - placement
     - -459.0
     - -4,917
     - -45.6
     - 0.099
     - n/a
     - n/a
     - ``2026-12-20-trial-placement.rst``
   * - top-13
     - sitar_ord
     - placement
     - +63.8
     - 0
     - -39.0
     - n/a
     - n/a
     - n/a
     - ``2026-12-20-trial-placement.rst``
   * - top-14
     - sitar_ord
     - placement
     - -42.8
     - -162
     - -49.4
     - n/a
     - n/a
     - n/a
     - ``2026-12-20-trial-placement.rst``
   * - route-1
     - ord_port
     - GDS and views
     - +10.1
     - 0
     - +12.5
     - 13 tracks
     - 0
     - 4,792
     - ``2026-12-20-ord_port-route.rst``
   * - signoff-1
     - ord_port
     - sign-off
     - +21.0
     - 0
     - +12.0
     - n/a
     - 0
     - 4,758
     - ``2026-12-20-ord_port-signoff.rst``
   * - cts-6
     - sitar_ord
     - clock tree
     - +17.5
     - 0
     - -188.5
     - n/a
     - n/a
     - n/a
     - ``2026-12-20-sitar_ord-cts.rst``
   * - route-1
     - sitar_ord
     - GDS
     - -13.7
     - -62.8
     - -142.6
     - 38 tracks
     - 2,691
     - 6,536
     - ``2026-12-20-sitar_ord-route.rst``
   * - signoff-1
     - sitar_ord
     - sign-off
     - +7.5
     - n/a
     - -140.5
     - n/a
     - 162 deck, 2,880 router
     - 6,536
     - ``2026-12-20-sitar_ord-signoff.rst``
   * - route-2
     - ord_port
     - GDS and views
     - +11.2
     - 0
     - +11.9
     - 4 tracks
     - 0
     - 4,831
     - ``2026-12-20-ord_port-signoff.rst``
   * - route-2
     - sitar_ord
     - detailed route, stopped
     - -270 (est.)
     - n/a
     - n/a
     - 25 tracks
     - 36,238
     - 6,603
     - ``2026-12-20-sitar_ord-route-closure.rst``
   * - route-3
     - sitar_ord
     - detailed route, stopped
     - -176 (est.)
     - n/a
     - n/a
     - 10 tracks
     - 40,074
     - 6,455
     - ``2026-12-20-sitar_ord-route-closure.rst``
   * - route-4
     - sitar_ord
     - GDS
     - +1.7 (est.)
     - 0
     - +14.4
     - 10 tracks
     - 74
     - n/a
     - ``2026-12-20-sitar_ord-route-closure.rst``
   * - route-5
     - sitar_ord
     - detailed route
     - -38.3
     - -1,041
     - +12.0
     - 10 tracks
     - 0
     - n/a
     - ``2026-12-20-sitar_ord-route-closure.rst``
   * - route-6
     - sitar_ord
     - detailed route
     - -45.6
     - -635
     - +12.6
     - n/a
     - 0
     - n/a
     - ``2026-12-20-sitar_ord-route-closure.rst``
   * - route-7
     - sitar_ord
     - GDS, ECO
     - +8.3
     - 0
     - +28.8
     - 30 tracks
     - 0
     - 6,841
     - ``2026-12-20-sitar_ord-route-closure.rst``
   * - signoff-2
     - ord_port
     - sign-off, pass
     - +22.0
     - 0
     - +11.0
     - n/a
     - 0
     - 4,757
     - ``2026-12-21-signoff-2.rst``
   * - signoff-2
     - sitar_ord
     - sign-off, IR 2.07%
     - +6.1
     - 0
     - +12.8
     - n/a
     - 0
     - 6,841
     - ``2026-12-21-signoff-2.rst``
   * - signoff-3
     - sitar_ord
     - sign-off, pass
     - +56.3
     - 0
     - +11.5
     - n/a
     - 0
     - 6,639
     - ``2026-12-21-signoff-2.rst``
   * - cts-branch
     - sitar_ord
     - clock tree
     - +33.3
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
     - ``2026-12-21-closure.rst``
   * - cts-skew
     - sitar_ord
     - clock tree
     - +37.7
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
     - ``2026-12-21-closure.rst``
   * - offsets-0
     - sitar_ord
     - finish, 0 ps offsets
     - +21.5
     - 0
     - +11.3
     - n/a
     - 0
     - 6,690
     - ``2026-12-21-offsets.rst``
   * - release
     - ord_port
     - sign-off, pass under the release bars
     - +22.0
     - 0
     - +11.0
     - n/a
     - 0
     - 4,757
     - ``2026-12-21-release.rst``
   * - release
     - sitar_ord
     - sign-off, sdc open
     - +29.9
     - 0
     - +11.6
     - n/a
     - 0
     - 6,717
     - ``2026-12-21-release.rst``
   * - lane-hold-1
     - sitar_ord
     - ECO, detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 2,438
     - n/a
     - ``2026-12-21-lane-hold.rst``
   * - lane-hold-2
     - sitar_ord
     - ECO, extracted
     - +3.1
     - 0
     - +12.2
     - 0
     - 0
     - n/a
     - ``2026-12-21-lane-hold.rst``
   * - lane-hold-3
     - sitar_ord
     - ECO, sign-off, frozen and equiv failed
     - +16.7
     - 0
     - +12.5
     - 0
     - 0
     - n/a
     - ``2026-12-21-lane-hold.rst``
   * - lane-hold
     - sitar_ord
     - ECO, sign-off, sdc open
     - +26.0
     - 0
     - +11.6
     - 0
     - 0
     - 6,738
     - ``2026-12-21-lane-hold.rst``
   * - release-1.1
     - ord_port
     - sign-off, pass under the release bars
     - +22.0
     - 0
     - +11.0
     - n/a
     - 0
     - 4,757
     - ``2026-12-21-lane-hold.rst``
   * - release-1.1
     - sitar_ord
     - ECO, sign-off, sdc failed under the release bars
     - +26.0
     - 0
     - +11.6
     - 0
     - 0
     - 6,738
     - ``2026-12-21-lane-hold.rst``
   * - spares-1
     - ord_port
     - spares placed by the detailed placer, stopped in routing (DRT-0073)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,825
     - ``2026-12-21-spares.rst``
   * - spares-2
     - sitar_ord
     - spares on free rows only, 991 cells beyond 30 um
     - +19.7
     - 0
     - +11.0
     - 0
     - 0
     - 6,861
     - ``2026-12-21-spares.rst``
   * - spares-3
     - ord_port
     - shared tie cells, views 2.37 ps off 1.0's
     - +15.6
     - 0
     - +13.0
     - 0
     - 0
     - 4,839
     - ``2026-12-21-spares.rst``
   * - signoff-1.2a
     - ord_port
     - sign-off, lvs failed on a GDS with doubled cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,860
     - ``2026-12-21-spares.rst``
   * - spares-5
     - sitar_ord
     - rerouted nets beside the clock trunks, insertion +25 ps
     - +16.0
     - 0
     - +12.4
     - 0
     - 0
     - 6,896
     - ``2026-12-21-spares.rst``
   * - spares-7
     - ord_port
     - spares on the 1.0 partition, every wire held
     - +15.6
     - 0
     - +13.0
     - 0
     - 0
     - 4,860
     - ``2026-12-21-spares.rst``
   * - spares-7
     - sitar_ord
     - spares on the 1.1 top, 916 nets named
     - +16.0
     - 0
     - +11.4
     - 0
     - 0
     - 6,896
     - ``2026-12-21-spares.rst``
   * - trial-7
     - sitar_ord
     - spares claimed on a copy of the 1.2 top, metal only
     - +16.0
     - 0
     - +11.4
     - 0
     - 0
     - 6,896
     - ``2026-12-21-spares.rst``
   * - signoff-1.2
     - ord_port
     - sign-off with ``--record``, pass
     - +22.0
     - 0
     - +11.1
     - n/a
     - 0
     - 4,860
     - ``2026-12-21-spares.rst``
   * - signoff-1.2
     - sitar_ord
     - sign-off with ``--record``, sdc open
     - +22.1
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-21-spares.rst``
   * - release-1.2
     - ord_port
     - sign-off, pass under the release bars
     - +22.0
     - 0
     - +11.1
     - n/a
     - 0
     - 4,860
     - ``2026-12-21-spares.rst``
   * - release-1.2
     - sitar_ord
     - sign-off, sdc failed under the release bars
     - +22.1
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-21-spares.rst``
   * - saturate-1
     - sitar_ord
     - 1.3 stage, all-ones tree before the incrementer, routed
     - -236.4
     - n/a
     - +11.4
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-saturate.rst``
   * - saturate-2
     - sitar_ord
     - 1.3 stage, all-ones tree by estimated arrival, plan only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,896
     - ``2026-12-22-saturate.rst``
   * - saturate-3
     - sitar_ord
     - 1.3 stage, registered flag, routed after one spare blocked
     - +8.4
     - 0
     - +11.4
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-saturate.rst``
   * - signoff-1.3
     - sitar_ord
     - sign-off with ``--record``, sdc open
     - +14.8
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-saturate.rst``
   * - release-1.3a
     - ord_port
     - sign-off, pass under the release bars
     - +22.0
     - 0
     - +11.1
     - n/a
     - 0
     - 4,860
     - ``2026-12-22-saturate.rst``
   * - release-1.3a
     - sitar_ord
     - sign-off stopped: no 1.3 copy or synthesis built
     - +14.8
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-saturate.rst``
   * - release-1.3
     - ord_port
     - sign-off, pass under the release bars
     - +22.0
     - 0
     - +11.1
     - n/a
     - 0
     - 4,860
     - ``2026-12-22-saturate.rst``
   * - release-1.3
     - sitar_ord
     - sign-off, sdc failed under the release bars
     - +14.8
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-saturate.rst``
   * - grade-gap
     - ord_port
     - sign-off, electrical failed (scan enable slew 329 ps)
     - +9.1
     - 0
     - +11.8
     - n/a
     - 0
     - n/a
     - ``2026-12-22-grade-gap.rst``
   * - grade-gap
     - sitar_ord
     - route
     - +9.8
     - 0
     - +14.2
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-gap.rst``
   * - grade-closure-1
     - sitar_ord
     - route, as in 1.3: stopped after the tree (offsets beyond 20 ps)
     - +26.7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-closure.rst``
   * - grade-closure-2
     - sitar_ord
     - route, late taps raised, builder given 25 ps less
     - -40.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-closure.rst``
   * - grade-closure-3
     - sitar_ord
     - route, port budgets read again on wires
     - -11.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-closure.rst``
   * - grade-closure-4
     - sitar_ord
     - route, builder given 15 ps less
     - -33.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-closure.rst``
   * - grade-closure-5
     - sitar_ord
     - route, hold margin 10 ps
     - -9.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-closure.rst``
   * - grade-closure
     - ord_port
     - sign-off with the record, pass
     - +20.2
     - 0
     - +9.6
     - n/a
     - 0
     - 4,821
     - ``2026-12-22-grade-closure.rst``
   * - grade-rebuild
     - sitar_ord
     - finish: SLVT on the scheduler outputs within 35 ps (827 cells)
     - +8.8
     - 0
     - +17.7 (SS)
     - n/a
     - n/a
     - n/a
     - ``2026-12-22-grade-closure.rst``
   * - grade-rebuild
     - sitar_ord
     - sign-off, electrical failed (one released net at 328.1 ps of slew)
     - +12.1
     - 0
     - +4.6
     - n/a
     - 0
     - 6,766
     - ``2026-12-22-grade-closure.rst``
   * - grade-rebuild-2
     - sitar_ord
     - sign-off after the spare stage's second route: sdc open, levels failed (partition GDS written again)
     - +12.1
     - 0
     - +4.6
     - n/a
     - 0
     - 6,766
     - ``2026-12-22-grade-closure.rst``
   * - release-1.4
     - ord_port
     - sign-off, pass
     - +20.2
     - 0
     - +9.6
     - n/a
     - 0
     - 4,821
     - ``2026-12-22-grade-closure.rst``
   * - release-1.4
     - sitar_ord
     - sign-off, open only on the carried sdc rows
     - +12.1
     - 0
     - +4.6
     - n/a
     - 0
     - 6,766
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.3-again
     - ord_port
     - sign-off of the 1.2 partition, pass, equal to its record
     - +22.0
     - 0
     - +11.1
     - n/a
     - 0
     - 4,860
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.3-again
     - sitar_ord
     - sign-off of the 1.3 top, open only on its sdc rows, equal to its record
     - +14.8
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.2-again
     - ord_port
     - sign-off of the 1.2 partition, pass, equal to its record
     - +22.0
     - 0
     - +11.1
     - n/a
     - 0
     - 4,860
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.2-again
     - sitar_ord
     - sign-off of the 1.2 top, open only on its sdc rows, equal to its record
     - +22.1
     - 0
     - +11.6
     - n/a
     - 0
     - 6,896
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.1-again
     - ord_port
     - sign-off of the 1.0 partition, pass, equal to its record
     - +22.0
     - 0
     - +11.0
     - n/a
     - 0
     - 4,757
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.1-again
     - sitar_ord
     - sign-off of the 1.1 top, open only on its sdc rows, equal to its record
     - +26.0
     - 0
     - +11.6
     - n/a
     - 0
     - 6,738
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.0-again
     - ord_port
     - sign-off of the 1.0 partition, pass, equal to its record
     - +22.0
     - 0
     - +11.0
     - n/a
     - 0
     - 4,757
     - ``2026-12-22-grade-closure.rst``
   * - signoff-1.0-again
     - sitar_ord
     - sign-off of the 1.0 top, open only on its sdc rows, equal to its record
     - +29.9
     - 0
     - +11.6
     - n/a
     - 0
     - 6,717
     - ``2026-12-22-grade-closure.rst``
   * - release-1.4-bars
     - ord_port
     - sign-off under the release bars, pass
     - +20.2
     - 0
     - +9.6
     - n/a
     - 0
     - 4,821
     - ``2026-12-22-grade-closure.rst``
   * - release-1.4-bars
     - sitar_ord
     - sign-off under the release bars, failed only on the sdc rows
     - +12.1
     - 0
     - +4.6
     - n/a
     - 0
     - 6,766
     - ``2026-12-22-grade-closure.rst``
   * - release-1.5 record
     - top
     - sign-off with ``--record``, failed only on the sdc rows
     - +21.6
     - 0
     - +1.3
     - n/a
     - 0
     - 6,583
     - ``2026-12-23-reset-handshake.rst``
   * - release-1.5 record
     - partition
     - ``SIGNOFF PASS``
     - +1.3
     - 0
     - +11.4
     - n/a
     - 0
     - 4,870
     - ``2026-12-23-reset-handshake.rst``
   * - grade-1.5 finish
     - top
     - finish ECO, clock trims by the targets' measure, hold at FF 5.77 ps, no swap
     - +20.8
     - 0
     - +5.8
     - n/a
     - 0
     - n/a
     - ``2026-12-23-hold-offsets.rst``
   * - release-1.5 record 2
     - partition
     - ``SIGNOFF PASS``, figures unchanged
     - +1.3
     - 0
     - +11.4
     - n/a
     - 0
     - 4,870
     - ``2026-12-23-hold-offsets.rst``
   * - release-1.5 record 2
     - top
     - sign-off with ``--record``, open only on the sdc rows
     - +16.3
     - 0
     - +5.8
     - n/a
     - 0
     - 6,609
     - ``2026-12-23-hold-offsets.rst``
   * - release-1.5-bars
     - partition
     - sign-off under the release bars, pass
     - +1.3
     - 0
     - +11.4
     - n/a
     - 0
     - 4,870
     - ``2026-12-23-hold-offsets.rst``
   * - release-1.5-bars
     - top
     - sign-off under the release bars, failed only on the sdc rows
     - +16.3
     - 0
     - +5.8
     - n/a
     - 0
     - 6,609
     - ``2026-12-23-hold-offsets.rst``
   * - grade-1.5 port buffers
     - top
     - input buffers moved to their pins at the tree stage, finish hold repair 6 swaps, hold at FF 4.68 ps
     - +21.3
     - 0
     - +4.7
     - n/a
     - 0
     - n/a
     - ``2026-12-23-port-buffers.rst``
   * - release-1.5 record 3
     - partition
     - ``SIGNOFF PASS``, figures unchanged
     - +1.3
     - 0
     - +11.4
     - n/a
     - 0
     - 4,870
     - ``2026-12-23-port-buffers.rst``
   * - release-1.5 record 3
     - top
     - sign-off with ``--record``, open only on the sdc rows
     - +21.4
     - 0
     - +4.8
     - n/a
     - 0
     - 6,659
     - ``2026-12-23-port-buffers.rst``
   * - release-1.5-bars 2
     - partition
     - sign-off under the release bars, pass
     - +1.3
     - 0
     - +11.4
     - n/a
     - 0
     - 4,870
     - ``2026-12-23-port-buffers.rst``
   * - release-1.5-bars 2
     - top
     - sign-off under the release bars, failed only on the sdc rows
     - +21.4
     - 0
     - +4.8
     - n/a
     - 0
     - 6,659
     - ``2026-12-23-port-buffers.rst``
