Release run of commit 9bb1e46
=============================

Commit ``9bb1e46`` was cloned beside the project's locked limits, with its
build folder linked to an empty one, and ``make SIGNOFF_CORES=8
SIGNOFF_FLAGS="--record --release" signoff`` was run there. It synthesized
both levels, laid them out to GDS at four threads a stage, wrote the
hand-off views and ran the own checks, in 16.5 minutes. Its two sign-off
steps stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since sign-off takes ``--record`` and ``--release`` only in separate runs.
Both levels were then signed off on that build, one run at a time, with
``signoff run -j 10``: the partition with ``--release`` (its figures lay
within the record), then the top with ``--record``, then the top with
``--release``. The Makefile now says so, and the release notes give the
commands.

The build's finished DEF and netlist of both levels equal byte for byte
those of an earlier build of the same flow, on which the whole sign-off of
both levels, the offset analysis and the pictures had been run first
(``2026-12-21-closure.rst``).

Partition
---------

::

    SIGNOFF PASS ord_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Under the release bars. Setup +22.0 ps at SS, hold +11.0 ps (shift mode
at FF), skew 19.3 ps, port registers within 9.9 ps of their mean,
insertion 209.7 ps, static IR drop 0.09%, 4.67 mW at the uniform
workload, no DRC or router violation, 97% and 90% of the mutants caught,
every figure within the record.

Top
---

With ``--record`` (37 minutes):

::

    OPEN  sdc          23 of 27 items passed, 1030 s
            fail input_delay/func: link0_data[0], link0_data[100], link0_data[101] and 449 more: [0.1385, 0.5385] ns against the mean clock arrival at SS (min at most 0, max at least 0.4) [open: tool: ...]
            fail output_delay/func: link0_cpl_ready, link0_np_ready, link0_ready and 9 more: [-0.1385, 0.2615] ns against the mean clock arrival at SS (min at most 0, max at least 0.4) [open: tool: ...]
            fail input_delay/shift: link0_data[0], link0_data[100], link0_data[101] and 453 more: [0.1385, 4.138] ns against the mean clock arrival at SS (min at most 0, max at least 4) [open: tool: ...]
            fail output_delay/shift: link0_cpl_ready, link0_np_ready, link0_ready and 13 more: [-0.1385, 3.861] ns against the mean clock arrival at SS (min at most 0, max at least 4) [open: tool: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sitar_ord (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +29.9 ps at SS, hold +11.6 ps at FF,
skew 61.9 ps over all registers with the +40 ps group among them, port
registers within 13.9 ps of their mean, insertion 344.0 ps, clock slew
33.4 ps, static IR drop 1.55%, 170.9 mW at the uniform workload, no DRC,
LVS or router fault, the levels check on the partition's release run,
97% and 95% of the mutants caught. The open items are the link budgets,
which the sdc check reads against the top's own registers
(``2026-12-21-closure.rst``). Flat timing below meets them.

Then with ``--release`` (36 minutes), whose bars allow nothing open:

::

    FAIL  sdc          23 of 27 items passed, 979 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sitar_ord (not signed off): 29 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults

The four items of ``sdc`` are the same link budgets, and every other
check passed again, now with every figure within the record. The top
meets the release bars but for the sdc check's reading of the link
budgets.

Own checks
----------

``make own-checks`` ran inside ``make signoff`` on the finished layouts:

::

    SCAN SHIFT PASS: 4 chains          (ord_port, 128 bits through each)
    SCAN SHIFT PASS: 20 chains         (sitar_ord)
    XCHECK PASS                        (7135 core cycles, no unknown output)
    targets: 12 and 11 passed          (ord_port, sitar_ord)
    flat timing: 6 runs passed, 0 failed
    view arcs slow, typical, fast: PASS (largest difference 1.99 ps, allowed 3.0)
    own checks: 7 passed, 0 failed

==============================================  ==============================
flat timing, ps                                  func          shift
==============================================  ==============================
setup at SS, worst                               +15.5         +49.3
setup at SS on the link buses                    +151.6        +5281.9
hold at FF, worst                                +11.4         +11.4
hold at FF on the link buses                     +30.1         +30.1
hold at FF on the partitions' scan pins                        +31.9
skew at SS over 30,227 registers                 42.7          42.7
==============================================  ==============================

The bad inputs of the new checks were run on the same build, and each
check failed as it must:

::

    view arcs slow: FAIL setup rise apb_paddr[0] pclk, view 81.23 ps, layout 67.69 ps, difference 13.54 ps
    flat shift fast hold_chains: FAIL (worst slack -18.6 ps on the 32 scan pins of the partitions, from scan_in[6] to u_port0/...)
    offset analysis: u_queue0.u_sram_a.u_macro/rclk of the sram group hangs on a clock port, so place has no clock tree

(``make check-views-bad``, ``make flat-timing-bad-shift`` and ``make
offset-analysis-bad-sitar_ord``).

The offset targets of the top: SRAM clock pins at -85.9 ps on average
(-93.7 to -74.6) against -80, scoreboard registers at +43.8 ps (+40.9 to
+54.4) against +40, each within 20 ps.

Excerpts
--------

``runs/excerpts`` holds the worst setup path at SS and the worst hold path
at FF of each path group, for each mode and level and for flat timing,
copied out of this run's reports by ``scripts/timing_excerpts.py``.

Not run
-------

No second mutant draw, no gate-level run of the new bench checks beyond
sign-off's own ``gatesim``, and no pattern tool on the scan chain files.
