Release 1.5: hold after the finish ECO, the scoreboard offset, the views
=========================================================================

The layout of release 1.5 signed off on the working build missed three
targets that release 1.4 had met: flat hold at FF was -1.7 ps from
``sched_gnt[5]`` to ``u_queue5.gnt_err``, single scoreboard registers lay
up to 20.6 ps from their +40 ps plan, and the view check failed at both
levels. This record gives what was run to mend them and the clean
release run that followed. The machine had been replaced, so every stage
was built again from the committed files first; that build reproduced
the figures of the earlier record (finish ECO at +21.5 ps, the scoreboard
trims ending at -20.5 to +10.3 ps about their aim).

Hold after the finish ECO
-------------------------

The last hold repair ran on the global routes, and the finish stage's
threshold swaps, SLVT swaps of the grant inputs and clock trims ran after
it with no hold timing. Timed at the fast corner in a session with the
slow corner loaded too, the rebuilt finish read the grant input -9.9 ps;
in a session of the fast corner alone, where the port budgets take the
fast corner's reference register as sign-off does, +0.48 ps (sign-off had
read +1.3 ps, flat timing -1.7 ps). The same path had 83.3 ps of setup
slack at SS, so slower thresholds could mend it.

Every finish that runs an ECO now times hold in fast-corner sessions of
each mode and swaps one data cell per endpoint under the margin a
threshold slower, within the ECO's setup margin
(``flow/eco/hold_swap.tcl``). The grade keeps 5 ps. On the layouts below
the repair found no endpoint under its margin: 11.99 ps at the partition,
5.77 ps at the top, and the 1.0 top's finish (margin 0) wrote the same
database as before. ``make hold-repair-trial`` runs the repair on a copy
of the finished top with a 9 ps margin, and it failed: the 30 endpoints
under 9 ps (15 in each mode) are 14 direct scan links from a register's
output to the next one's ``SI``, with no cell between them to swap, and
one APB input whose two cells are already RVT. The repair swapped
nothing, so no run has yet shown it mending an endpoint, and a hold miss
on a direct scan link would stop the finish stage rather than be mended.
The trial stays in as a listed miss.

The scoreboard offset
---------------------

At the tree stage the builder, asked for +25 ps (the correction of 1.4),
put the scoreboard group at +16.5 ps, from +11 to +54 ps, and the trims on
the routed database could not slow leaves already in RVT. The trims also
judged each leaf's extremes against an aim fixed before the scheduler's
trims moved the reference. Changes, in one run:

- at the tree stage, registers over 10 ps ahead of the plan get a leaf
  chain whose length and threshold leave the leaf's farthest register
  nearest the plan. A first try with the port groups' chains of 20 ps
  steps overshot and took 38 buffers out again, ending at +33.1 ps with
  registers from +12.6 ps; the chosen chains gave +39.7 ps, -13.3 to
  +12.6 ps about the mean (49 leaf nets, 44 buffers);
- the trims aim each register at its plan by the targets check's measure,
  with the reference taken again each round and the scheduler trimmed
  first.

After the trims: SRAM clocks -88.9 to -70.8 ps, scoreboard +33.8 to
+52.7 ps, at +41.5 ps on average. Setup at the finish stage +20.8 ps.

The spare stage
---------------

With the scoreboard's chains in the band, 23 top islands went into the
gaps between cells and 905 nets over them were routed again. Of them
``net8569`` and ``net8572`` kept one short on an M6 track beside a supply
strap, through three router calls with their wires taken off, with
global-route adjustments of 0.05 and 0.20 (scratch sessions, where
``net8572`` shorted with ``net7980`` instead) and routed again alone
together. Routed one at a time with every other wire held, each routed
clean on the first call.

The view check
--------------

Two faults of the project's own files, not of the views:

- the check gave each input one delay per arc clock, so a port with arcs
  to two clocks kept only the last; the partition's reset pins' core_clk
  arcs found no path. The earlier record put this down to the clear arcs,
  which both sessions do time;
- the hand-off constraints, written with SS, TT and FF loaded, named the
  SS library in every ``set_driving_cell``, so the TT and FF sessions
  stopped on STA-0115 (these were the sessions that "exited abnormally").

With both mended the check passes at every corner at the partition
(2.51 ps at most) and at TT and FF at the top (2.61 ps), and fails at SS
at the top on ``scan_in[15]``: view -109.40 ps, layout -105.94 ps
(-3.46 ps rise, -3.13 ps fall). The port has 10.3 fF of wire to its first
buffer 48 um away across the SRAM row, and a slew of 51.7 ps at the
constraints' driver. The view's table between its 40 and 80 ps points
bends by about 0.25 ps there, and the path timed in the check's session
and in a session set up as the view writer's gives the same arrival,
clock and setup time, so the difference lies in how the view was
written. It is listed open; the scan inputs with the longest wires
differ most at every corner of both levels.

Own checks on the working build
-------------------------------

``make own-checks`` after ``make views``: 9 passed, ``check-views``
failed as above (run again after the constraint fix). Flat timing: setup
+2.6 ps (func SS), hold +5.1 ps (FF, both modes, ``sched_gnt[6]`` into
``u_queue6.gnt_err``); targets: scoreboard +33.8 to +52.6 ps, SRAM
clocks -88.9 to -70.7 ps.

Sign-off
--------

On the working build of commit ``4cfe1b8``, after ``make views``,
``signoff run -j 8`` of each 1.5 configuration with ``--record``:

.. code-block:: text

    SIGNOFF PASS ord_port_handshake: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sitar_ord_handshake (not signed off): 30 passed; open: sdc; not applicable: antenna, rebuilt, record

The partition's recorded figures did not change; the top's did (setup
+21.6 to +16.3 ps, now the scoreboard's output into ``u_port3``; hold
+1.3 to +5.8 ps; 177.07 to 177.12 mW). The ``sdc`` rows are the four
link-budget items of every release, tried again and refused again.

A clean checkout of commit ``959fb7e`` (the record and the pending rows
committed), in a folder of its own with an empty build: ``make -j2
grade`` first, while the record run went on, and then ``make -j3
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff``, which built no layout
stage again and took 46 minutes:

.. code-block:: text

    SIGNOFF PASS ord_port_handshake: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sitar_ord_handshake (not signed off): 30 passed; failed: sdc; not applicable: lock, antenna, rebuilt
    own checks: 9 passed, 1 failed

The record check passed at both levels (every figure equal to the
record), and the DEFs of both grade levels, the 1.2 partition and top and
the 1.3 top equal the working build's. The lock check was not applicable
in the clean checkout, which has no copy of the locked limits beside it;
it passed in the record run. The top fails under the release bars on the
``sdc`` rows alone, which allow nothing open. The own checks failed only
``check-views``, on ``scan_in[15]`` at SS as above.

==================  ============  ============
figure              partition     top
==================  ============  ============
setup slack         +1.3 ps       +16.3 ps
hold slack          +11.4 ps      +5.8 ps
power               4.82 mW       177.1 mW
IR drop             0.10%         1.60%
flat setup / hold                 +2.6 / +5.1 ps
==================  ============  ============

The timing excerpts in ``runs/excerpts/release-1.5`` come from this run
(``scripts/timing_excerpts.py``).
