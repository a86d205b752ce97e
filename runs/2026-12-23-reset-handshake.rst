Release 1.5: reset handshakes
=============================

The link readies of each port were registers cleared at the next ``lclk``
edge after the crossing's closure saw a reset, so a link took one
descriptor after its link reset fell and up to three after the core reset
fell, and each was lost. ``apb_pready`` was cleared synchronously, so a
held APB access ended inside ``prst_n`` without an error. The new benches
(``reset_take_tb``, ``ord_port_reset_tb``) show it on the 1.4 copy: 24
takes in 24 link resets, 287 in 24 core resets, 15 of 24 held writes ended
inside the reset, and 80 of the partition bench's 122 checks failed. The
patch clears the readies asynchronously from a synchronizer of their own
that asserts on either reset, and the APB answer from the synchronized
``prst_n``; every run passes on the 1.5 copy.

Layout runs
-----------

All on the working build, with ``make -j3 grade`` and four threads per
stage. The partition was laid out once; its finish stage ended at +9.2 ps
setup on the flow's timing, and its reset-to-ready path at +10.5 ps
against its 350 ps bound. The pin placer moved 491 of 521 pins for the new
netlist, so the grade partition copies them from the 1.2 DEF.

==========================================  ==========  =========================================
top run                                     finish WNS  what followed
==========================================  ==========  =========================================
bound of 400 ps from every reset            -125.4 ps   ``core_rst_n`` enters mid north edge,
                                                        147 ps from the partitions; 600 ps for it
600 ps from ``core_rst_n``                  -4.2 ps     the clock trims left the SRAM read into
                                                        ``u_scoreboard.departed[261]`` short; a
                                                        threshold swap after the trims: +21.5 ps
first sign-off                              n/a         electrical (two nets at 370 and 405 ps
                                                        slew), shift slack on the views' reset
                                                        arcs (-3.6 ns), ``set_max_delay`` 5.5 ns
                                                        over the 1 ns limit (APB bound)
final layout                                +21.5 ps    see below
==========================================  ==========  =========================================

The slew nets were an ``INVx1`` of ``scan_en``, which the flow's repairs
after placement see as constant, and a ``BUFx3`` into 44 fF of winding
wire. The finish ECO now swaps drivers over 256 ps, timed with scan free,
to SLVT, and the spare stage routes again every net over a limit. The APB
bound was dropped (the path measured 0.58 ns at SS with the clear arcs
timed), the top no longer times clear arcs itself, and the shift
constraints cut the partition views' reset arcs.

Sign-off
--------

``make -j3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record signoff`` on the working
build of commit ``5c2b6d0``'s flow:

.. code-block:: text

    SIGNOFF PASS ord_port_handshake: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sitar_ord_handshake (not signed off): 30 passed; failed: sdc; not applicable: antenna, rebuilt, record
    own checks: 5 passed, 5 failed

The top's ``sdc`` items are the four link-budget rows of every release;
their pending rows were added during the run, so the verdict reads FAIL
and not OPEN. The early run of the top, run afterwards, reads them open.

==================  ============  ============
figure              partition     top
==================  ============  ============
setup slack         +1.3 ps       +21.6 ps
hold slack          +11.4 ps      +1.3 ps
power               4.82 mW       177.1 mW
IR drop             0.10%         1.59%
==================  ============  ============

Own checks: both scan shift checks failed on the trace, which did not pass
the new scan multiplexers; with ``scripts/scan_shift.tcl`` corrected they
were run again on the same layouts and passed (4 and 20 chains). Three
stay open: flat hold at FF -1.7 ps from ``sched_gnt[5]`` to
``u_queue5.gnt_err``; the scoreboard group at +27.8 ps on average with
single registers from +19.4 to +50.1 ps; and the view check, which finds
the views' reset arcs untimed in its own sessions (3 arcs at the
partition, 12 at the top) and whose TT and FF port slew sessions at the
top exited abnormally, not looked into. No run under the release bars was
made, and releases 1.0 to 1.3 were not signed off again at this commit.
