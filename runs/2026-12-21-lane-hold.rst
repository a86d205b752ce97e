Lane hold ECO on the 1.0 top
============================

Release 1.1 adds the ``LANE_HOLD`` register (``interface.rst``, "Lane
hold") as an ECO on the routed 1.0 top. The RTL and model change is
``eco/lane_hold_rtl.patch`` and the bench's new run is
``eco/lane_hold_bench.patch``; ``make eco-source`` applies both to a copy
in ``build/eco/src``, and ``make eco-synth`` synthesizes that copy as the
reference of the equivalence check. ``make lane-hold`` runs
``flow/stage_lane_hold.tcl`` on ``build/sitar_ord/layout/finish.odb`` and
writes ``build/sitar_ord/eco``. The partition is not touched.

The patch
---------

``flow/sitar_ord/lane_hold.tcl`` changes the inputs of the registers
that change and adds the eight new ones. No cone of the 1.0 logic is
copied: the new registers' next state is built from the bridge's
registers, the synchronized reset and the inverted ``test_mode`` that the
reset synchronizer's gate already reads.

==========================================  =====  =========================
logic                                       cells  at
==========================================  =====  =========================
synchronized core reset                     1      reset synchronizer
access strobe (toggles, closure count)      5      bridge
decode of 0x030, read and write strobes     9      bridge and ``u_regs``
``LANE_HOLD[7:0]``, scan flops              8      beside ``read_data[E]``
their next state, with reset                16     beside ``read_data[E]``
read-back into ``read_data[7:0]``           16     beside ``read_data[E]``
0x030 out of ``read_error``                 1      beside ``read_error``
hold before each ``sched_req`` register     8      beside ``sched_req``
==========================================  =====  =========================

The new registers join the leaf of the clock tree that drives the
``read_data`` bit beside them, in no offset group, and sit on chain 1 just
ahead of ``u_regs.read_error``, which grew from 2,337 to 2,345 flops.

Trials
------

Four things went wrong on the way, each seen in a trial run and mended
in the script. ``runs.rst`` lists the trials as ``lane-hold-1`` (stopped
in detailed routing with 2,438 violations), ``lane-hold-2`` (extracted at
+3.1 ps with the new ``test_mode`` wire, 292 cells added) and
``lane-hold-3`` (the first one signed off, with the wrong decode and the
moved cells).

* The decode took address bits 3:2 for 5:4. Sign-off's ``equiv`` and
  ``rtl`` found 17 registers whose next state differed (the eight new
  ones, ``read_data[7:0]`` and ``read_error``), and the gate-level bench
  read ``000000ff`` from ``FATAL`` after writing ones to it.
* ``repair_design`` legalized its buffers by moving 14,308 cells of the
  1.0 layout, up to 1.5 um, which the frozen check failed. The stage now
  takes the fill out, fixes every 1.0 cell
  in place while it places and repairs, stops if one has moved, and fills
  the rows again after routing.
* An extraction in the ECO session dropped the router's patches of the
  1.0 routes, and detailed routing then met 2,438 violations across the
  die. The stage now times the start from the finishing stage's own
  SPEF.
* A new inverter of ``test_mode`` by the reset synchronizer took a wire
  from the test pin on the east edge that needed 48 buffers. The patch
  takes the inverted ``test_mode`` that is already there.

Result
------

``lane hold`` lines of ``build/sitar_ord/eco/lane_hold.log``::

    lane hold: 1.0 layout, setup worst slack 29.7 ps at SS, hold worst slack 11.4 ps at FF
    lane hold: 64 cells and 64 nets added, 54 nets of the 1.0 layout changed
    lane hold: 51 nets of the 1.0 layout open to repair
    lane hold: patched, on global routes, setup worst slack -116.3 ps at SS, hold worst slack 15.0 ps at FF
    lane hold: repaired, on global routes, setup worst slack -24.4 ps at SS, hold worst slack 15.0 ps at FF
    lane hold: 0 violations after detailed routing call 1
    lane hold: 0 cells of the 1.0 layout resized
    lane hold: 212 cells added to the 55737 of the 1.0 layout, and 207205 fillers
    lane hold: ECO layout, extracted, setup worst slack 19.9 ps at SS, hold worst slack 11.4 ps at FF
    lane hold: through the patch, setup worst slack 19.9 ps at SS, hold worst slack 31.4 ps at FF

Global-route estimates read some 50 ps worse than the extraction, as in
the 1.0 routing stage (-18.9 ps there against +29.7 ps after
extraction), so the repair ran against the estimates only on the patch's
own nets and the 51 nets of 1.0 whose pins it changed; every other cell
and net was marked to be left alone. The 148 repair buffers went onto
the eight hold nets, each of which crosses from ``u_regs`` at the west
edge to its lane (86), onto other new nets (15), and onto 1.0 nets that
gained loads, such as the bridge's address and data bits and the scan
enable (47). No hold buffer was needed. Sign-off's frozen check gives the
figures of the patch against the 1.0 DEF:

::

    figures: cells_added=212 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1196

The router rewired 1,196 nets: the 118 that the patch touched and
neighbours of theirs.

==============================================  ===========  ===========
figure                                          1.0          1.1
==============================================  ===========  ===========
setup, worst, flow's extraction at SS           +29.7 ps     +19.9 ps
worst path                                      ``sched_gnt  APB read of
                                                [6]`` to     ``read_data
                                                ``grant``    [5]``
APB read path into ``read_data[5]``             +49.3 ps     +19.9 ps
``sched_gnt[6]`` to ``u_queue6.grant``          +29.7 ps     +29.6 ps
hold, worst at FF                               +11.4 ps     +11.4 ps
SRAM out and scoreboard in, setup at SS         +34.8 ps     +34.9 ps
SRAM out, hold at FF                            +112.5 ps    +112.4 ps
scoreboard in, hold at FF                       +17.9 ps     +17.9 ps
==============================================  ===========  ===========

The tightest internal loop of the top, the SRAMs' read data into the
scoreboard, did not move (``make offset-analysis-sitar_ord`` at
``OFFSET_STAGE=finish`` and ``lane_hold``). The read-back OR before
``read_data[5]`` lies at the end of the longest APB read path, the
crossing from ``pclk`` to ``core_clk`` that the constraints bound at
800 ps, and took 30 ps of its slack.

Sign-off's slack check, in ps, on the 1.0 top (``signoff run
signoff/sitar_ord.toml --only slack,sdc`` on the same build) and on the
ECO top (the whole run of ``signoff/sitar_ord_lane_hold.toml`` with
``--record``). The APB read paths are timed in both modes, and in the
shift mode they are the worst setup path at every corner:

==========  =====  ==========  ==========  ================================
check       mode   corner      1.0         1.1
==========  =====  ==========  ==========  ================================
setup       func   SS          +29.9       +26.0, APB read of
                                           ``read_data[5]``
setup       func   TT          +123.4      +123.2
setup       func   FF          +172.4      +172.9
setup       shift  SS          +55.4       +26.0
setup       shift  TT          +252.9      +252.0
setup       shift  FF          +352.7      +351.1
hold        func   SS          +37.9       +37.9
hold        func   TT          +22.2       +22.2
hold        func   FF          +11.6       +11.6
hold        shift  SS, TT, FF  as func     as func
==========  =====  ==========  ==========  ================================

In 1.0 the worst setup path at SS in the functional mode was
``sched_gnt[6]`` to ``u_queue6.grant``; in 1.1 the read path into
``read_data[5]`` comes 3.9 ps under it. Hold did not move anywhere. The
1.0 run's ``sdc`` check refused the link budgets with the same figures as
before, so its ``tool:`` rows stand.

Flat timing of both levels (``make flat-timing``, worst setup and hold
in ps), on the 1.0 layouts and on the 1.1 top with the 1.0 partition:

=====  ==========  ==============  ==============
mode   corner      1.0             1.1
=====  ==========  ==============  ==============
func   SS          +15.5, +27.3    +15.5, +27.3
func   TT          +115.6, +19.4   +115.0, +19.4
func   FF          +166.4, +11.4   +166.7, +11.4
shift  SS          +49.3, +27.3    +19.9, +27.3
shift  TT          +257.4, +19.4   +249.7, +19.4
shift  FF          +357.8, +11.4   +356.2, +11.4
=====  ==========  ==============  ==============

The stage streams the GDS and loops over detailed routing as the
finishing and routing stages of 1.0 do, with their code repeated, since
release 1.0 keeps those scripts unchanged.

The layout picture with the patch marked is
``doc/images/sitar_ord_lane_hold_patch.png``.

Sign-off
--------

On the working build, after the ECO above, the partition's whole run
ended ``SIGNOFF PASS ord_port: 28 passed``, with every figure of 1.0. The
ECO top's run with ``--record`` wrote its figures into ``signoff.csv``:

::

    OPEN  sdc          23 of 27 items passed, 846 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sitar_ord_lane_hold (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, faults, record

and the run with ``--release``, which allows nothing open:

::

    FAIL  sdc          23 of 27 items passed, 630 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sitar_ord_lane_hold (not signed off): 30 passed; failed: sdc; not applicable: antenna, rebuilt, faults

The four items of ``sdc`` are the link budgets that 1.0 carries as
``tool:`` rows, with the same figures. Every other check passed: frozen
with no exception, the goals, ``equiv`` and ``rtl`` on the ECO netlist,
the bench with ``lane_hold`` on RTL and on both netlists, 29 of 30 and 19
of 20 mutants, full line and branch coverage, crossings, slack, clocks
(port registers within 13.8 ps of their mean), electrical, 1.55% of
static drop, 170.9 mW, DRC and LVS. ``make own-checks`` passed all seven
checks on the 1.1 layouts.

Release run
-----------

Commit ``4209bf4`` was cloned beside the project's locked limits, with its
build folder linked to an empty one, and ``make SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release signoff`` was run there with an empty
environment. It built both 1.0 levels, applied the ECO, wrote the views,
signed off both levels under the release bars and ran the own checks, in
51.7 minutes:

::

    SIGNOFF PASS ord_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  sdc          23 of 27 items passed, 735 s
    SIGNOFF FAIL sitar_ord_lane_hold (not signed off): 30 passed; failed: sdc; not applicable: antenna, rebuilt, faults
    own checks: 7 passed, 0 failed

The ECO's DEF and netlist and the 1.0 top's finished DEF equal those of
the working build byte for byte, and every sign-off figure is the same.
An earlier clean run of ``fd66ca0`` had stopped at the ECO top's views:
``make signoff`` names ``ABSTRACT_FROM=finish`` on the command line, which
overrode the ECO abstract rule's own stage, and ``4209bf4`` mends that.
The worst path of each path group, from this run's reports and its flat
timing, is in ``runs/excerpts/release-1.1``. Sign-off's worst
``core_clk`` path at SS is still ``sched_gnt[6]`` to ``u_queue6.grant``, at
+29.8 ps.

Release 1.0 on the same commit
------------------------------

``make signoff-1.0`` on the working build, whose 1.0 layouts equal the
release build's, wrote the 1.0 top's views into
``build/sitar_ord/views-1.0`` and signed off 1.0 with its own
configuration:

::

    SIGNOFF PASS ord_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN sitar_ord (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    own checks: 7 passed, 0 failed

The 1.0 top's figures lie within its record, and its only open items are
its own ``tool:`` rows, so the 1.0 configuration still signs off 1.0 as it
did at its release.

