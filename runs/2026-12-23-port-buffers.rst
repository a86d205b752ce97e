Release 1.5: the top's input buffers at their pins, and the view check
=====================================================================

The view check of the 1.5 top failed at SS on ``scan_in[15]`` alone: the
view asked 3.46 ps (rise) and 3.13 ps (fall) less setup than the layout
timed, against 3 ps allowed (``runs/2026-12-23-hold-offsets.rst``). This
record gives the cause, the change to the top's tree stage, the new top
layout and its sign-off.

The cause
---------

In a session set up as the check's (the views' netlist, SPEF and
constraints without drivers), the input was timed with its slew set to
each point of the view's table, the clock's slew at 0 ps:

=============  =================  ===============  ==========
input slew     view's table (ps)  layout (ps)      difference
=============  =================  ===============  ==========
0 ps           -119.25            -119.25          0.00
20 ps          -111.97            -110.01          -1.96
40 ps          -106.28            -103.48          -2.80
80 ps          -96.69             -93.63           -3.06
=============  =================  ===============  ==========

So the view and the layout agree for a step at the pin and part as the
slew grows. The port drove 48 um of wire itself, to a buffer under the
SRAM row with the pin above it, and the check's session timed that wire
at 6.95 ps for a step, 8.91 ps at 20 ps, 9.75 ps at 40 ps, 9.90 ps at the
constraints' 51.7 ps and 10.01 ps at 80 ps. The rest of the path, timed
with the wire held at its step delay, gives the table's entries to
0.01 ps. The view writer, whose session has no input slew, times the
port's wire once for a step and keeps that delay at every slew of the
table; the layout timed at the driver's slew needs 2.95 ps more, and the
table's curvature and the clock's slew make up the rest of the 3.46 ps.

Repair at placement had left 25 input buffers of the top 13 to 50 um from
their pins (``scan_in[2]``, ``[3]`` and ``[8]`` to ``[19]``,
``apb_penable``, ``apb_psel``, ``apb_pwdata[28]`` and the fabric
readies), and the tree stage's port buffering had kept them, as each
input already drove a single buffer. The pins are those of release 1.3
and stay where they are.

The change
----------

The tree stage now moves every input buffer farther than the level's
``port_buffer_reach`` from its pin onto the pin, inside the core, and the
legalizer gives it the nearest free site; the stage stops if one stays
beyond the reach (``flow/stage_cts.tcl``). Only the grade top sets it, to
10 um (``flow/sitar_ord/grade.tcl``); the partition and the layouts of
1.0 to 1.4 do not, and their stages wrote the same databases again. A
trial on the placed grade top, outside the flow, with a 12 um reach
moved 25 buffers and left each within 8 um of its pin.

The top's grade stages, floorplan to abstract, ran again on the working
build in 9 minutes (``make -j2 grade``, 4 threads a stage):

- tree stage: 26 buffers moved, every input's buffer within 9.6 um of
  its pin; scoreboard group built at +41.3 ps at SS;
- finish stage: setup +21.3 ps at SS after the ECO; the clock trims left
  the SRAM clocks from -87.0 to -76.1 ps and the scoreboard from +37.7
  to +54.6 ps; the hold repair found 6 endpoints under its 5 ps margin at
  FF (worst -2.61 ps), swapped 6 cells a threshold slower in two rounds,
  and left one endpoint in each mode, ``u_queue1.sched_src[0]``'s ``SI``,
  at +4.68 ps. This is the first layout on which the repair mended
  endpoints.

``make ABSTRACT_FROM=finish check-views`` then passed at every corner at
both levels. At the top the largest input difference is 0.30 ps
(``scan_in[2]``, setup) and the largest of all 1.07 ps (SS,
``scan_out[1]``, clock to output, early). The partition, not laid out
again, keeps 2.51 ps at SS on ``scan_in[0]``, whose buffer stands 64 um
from its pin: the same cause, within the 3 ps.

``make hold-repair-trial`` on the new finished top (9 ps margin) swapped
16 cells in two rounds and brought the endpoints under 9 ps from 74 to 60
(30 in each mode), then found nothing more to swap and failed. The five
worst left are scan inputs of scheduler-lane registers at 4.68 to
6.25 ps; the rest were not analysed. The trial stays in as a listed miss.

The stages of the 1.0 partition and top whose content stamps the edit of
the tree stage changed ran again and wrote the same tree databases, so no
later stage of theirs ran; the grade partition's did the same.

Sign-off
--------

On the working build of commit ``8aa4ab8``, ``make -j3 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record signoff`` (views, both 1.5 configurations with
``--record``, own checks), 47 minutes:

.. code-block:: text

    SIGNOFF PASS ord_port_handshake: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sitar_ord_handshake (not signed off): 30 passed; open: sdc; not applicable: antenna, rebuilt, record
    own checks: 10 passed, 0 failed

The partition's recorded figures did not change. The top's did: setup
+16.3 to +21.4 ps, now the reset bound from ``lrst2_n`` to
``link2_cpl_ready``; hold +5.8 to +4.8 ps, the scan path from
``u_queue2.sched_data[11]`` to ``u_queue1.sched_src[0]`` at FF; power
177.1 to 176.0 mW; cell area 6,609 to 6,659 um2; wire 674,110 to
690,838 um. The ``sdc`` rows are the four link-budget items of every
release, tried again and refused again by sign-off 1.6d.

A clean checkout of commit ``8aa4ab8`` in a folder of its own, with an
empty build, ran ``make -j2 grade`` (19 minutes, during the record run);
it was then moved to commit ``1b1433d`` (the record and the pending rows)
and ran ``make -j3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff``,
which built no layout stage again and took 44 minutes:

.. code-block:: text

    SIGNOFF PASS ord_port_handshake: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sitar_ord_handshake (not signed off): 30 passed; failed: sdc; not applicable: lock, antenna, rebuilt
    own checks: 10 passed, 0 failed

The record check passed at both levels (21 of 21 figures each). The DEFs
of both grade levels, the 1.2 partition and the 1.3 top, and the target,
flat timing and view reports, equal the working build's. The lock check
was not applicable in the clean checkout, which has no copy of the
locked limits beside it; it passed in the record run. The top fails
under the release bars on the ``sdc`` rows alone.

==================  ============  =====================
figure              partition     top
==================  ============  =====================
setup slack         +1.3 ps       +21.4 ps
hold slack          +11.4 ps      +4.8 ps
power               4.82 mW       176.0 mW
IR drop             0.10%         1.73%
flat setup / hold                 +21.5 / +4.3 ps
view check          2.51 ps       1.07 ps
==================  ============  =====================

Own checks of the top in that run: skew 35.2 ps over 6,351 registers,
insertion 389.0 ps, SRAM clocks -81.4 ps (-87.1 to -76.3), scoreboard
+43.1 ps (+37.6 to +54.5), scheduler port group -11.1 to +17.8 ps, hold
buffers 4.79%, SLVT 16.4%; flat hold at FF +4.3 ps in both modes from
``sched_gnt[0]`` into ``u_queue0.grant``, link budgets +230.7 ps setup at
SS and +29.5 ps hold at FF; 50 spare islands, 25.4 um reach at most,
1.65%.

The timing excerpts in ``runs/excerpts/release-1.5`` come from this run
(``scripts/timing_excerpts.py``), and ``make grade-pictures`` drew the
grade pictures from the working build.
