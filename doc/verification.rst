Verification
============

The design is checked at its pins by one self-checking testbench,
``sitar_ord_tb``, written from ``interface.rst`` by an author other than
the RTL's. Its reference model (``model/ord_ref_pkg.sv``) predicts the
route, queue and fabric contents, tokens and register values of every
descriptor. The partition is tested where it stands, in all four copies.
Unit benches under ``tb/unit`` check each RTL unit against a model of its
own, and the ordering rules are model-checked (``models.rst``).

Runs
----

Each run is named by its ``+test`` argument and ends with ``BENCH PASS``.
Release 1.1 adds ``lane_hold``, which the patch in ``eco/`` brings with the
register, and moves the unlisted address that ``registers`` probes from
0x030 to 0x034. All twelve pass on the patched RTL in both simulators, and
the first eleven on the 1.0 RTL. Together they take about
27 s in Verilator on an idle machine and 35 s in the sign-off run below,
10 to 14 s of it in ``registers``, because a 16-bit count needs 65,536
misses.

=============  ==============================================================
run            what it drives and checks
=============  ==============================================================
workload       uniform traffic. Each link presents a descriptor in 128
               of every 130 link cycles. At random, half of them are
               posted writes, a quarter non-posted requests (one in four
               of those class 11) and a quarter completions, and each
               goes to one of the seven egresses other than the port's
               own with equal chance. Every request is granted and the
               fabric readies stay high. Prints
               ``FIGURE descriptors_per_cycle`` (3.93, goal 3.0)
reset_link     each link reset alone in mid-traffic, with credits held in
               both classes, and a transfer in the first cycle after it
reset_core     the core reset alone in mid-traffic, the first transfer
               after it, no duplicate, and no window kept over the reset
reset_apb      the APB reset alone between and during writes, and the core
               reset during APB traffic, then a read-back of every window
routing        own and neighbour windows on every port, both edges of
               random windows and bus ranges at two station numbers,
               misses and ``MISS_COUNT``
queues         full queues by grants held off, writes into empty and
               draining queues, back-to-back grants, one port streaming to
               one egress at one descriptor per cycle, all queues filled
               with the link intake of the specification (146 writes, its
               ready falling once, after the last, and ``SB`` at 130), and
               round-robin order over 200 contended words on every lane
credits        credit exhaustion in each class, requests held off while
               completions flow, single-class burst rates, and slot reuse
               over all 435 pairs of wait entries
parity         injection in each SRAM word: ``sched_perr``, ``STATUS``,
               ``FATAL``, lane stop, no early release
protocol       a grant without a request, fabric readies alternating
               within the ready rule
registers      every register, W1C, unmapped addresses, and every
               ``MISS_COUNT`` driven past 16 bits; from release 1.3 the
               saturation, and the APB, link and core resets with the
               counts at 0xFFFF
lane_hold      ``LANE_HOLD`` (release 1.1): one lane and then all eight
               held and released in mid-traffic, a hold written while a
               request is outstanding, grants on a held and on an idle
               lane, a full held queue with one port writing to it and
               another not, read-back and reserved bits, and each reset
               alone with a hold set and an APB access right after it
random         mixed traffic with every check on, seed 1
=============  ==============================================================

In ``queues`` each link fills one held queue with posted writes, and the
bench counts the writes the link takes and the cycle in which
``linkN_ready`` falls. A link clocked slower than ``core_clk`` may take 145,
as the specification allows. For the round-robin order four links stream
to one lane under random grants, so every skid always has a word for it,
and between two words of one link each other link must have exactly one.
Lanes 4 to 7 are checked at station 0 and lanes 0 to 3 at station 4.

In ``lane_hold`` the bench watches the ``LANE_HOLD`` writes at the APB
pins. From the ``pclk`` edge at which ``apb_pready`` ends a setting write,
``sched_req[E]`` must be low in every core cycle that begins at or after
it, until the clearing write starts. After the clearing write a lane with
words must ask again within 8 core cycles, a bound of the bench's own,
since the interface gives none. With lane 6 held and full, link 1 leaves a
write and a full credit of requests and completions behind it, so both of
its class readies fall, and link 2, which also writes to lane 6, takes
nothing for 300 cycles, while link 3 keeps running on the other lanes.
The run takes about 3 s in Verilator.

The slot-reuse sweep in ``credits`` places two entries in slots A and B of
the wait queue, with fillers held behind a posted write in every other
slot below B, and then writes a third into A once A is free, so that the
entry in B is the older. Link 0 checks the request order in both
directions, link 1 the completion order, and links 2 and 3 the choice
between an older completion and a younger request with both readies
raised. Over the four copies this reaches every pair of the age matrix in
each of the three selections.

``tb/unit/ord_apb_tb.sv`` also drives every ``MISS_COUNT`` past 16 bits and
every ``DESC_COUNT`` past 32 bits, the latter from a value loaded into the
counter, because 2^32 descriptors are out of reach of any run.

Release 1.3 makes ``MISS_COUNT`` saturate. Its bench change is a patch of
its own, ``eco/miss_saturate_bench.patch``, written from ``interface.rst``
by another author than the RTL patch's. The model keeps its miss count
uncapped and saturates only the value that a read returns. In
``counter_wrap`` every link sends misses until each count has passed
65,536 misses. Links 0 and 3 send one in every cycle, so that the two
misses around 0xFFFF arrive back to back, and links 1 and 2 pause after
the miss that reaches 0xFFFE, so that the next one comes two or more cycles
later. The run fails if either pattern did not occur. Each count must read
0xFFFF. At the end of ``registers``, more misses leave every count at
0xFFFF, an APB reset and each link reset alone in mid-traffic leave it
there, read in the first ``pclk`` cycle after each release, and after
traffic has stopped a core reset clears it. Each count is read as soon as
the bridge answers after the core reset (0), and then counts a few misses
from 0. The 1.3 bench takes about 19 s in Verilator, 7.8 s of it in
``registers``.

Where each bench runs:

=========================================  =============================================
bench                                      RTL
=========================================  =============================================
``sitar_ord_tb`` (``make bench``)          1.0 (``rtl/``)
``sitar_ord_tb`` (``make eco-bench``)      the 1.1 copy, which is also 1.2's
``sitar_ord_tb`` (``make eco13-bench``)    the 1.3 copy
``sitar_ord_tb`` (``make eco14-bench``)    the 1.4 copy: the 1.3 copy with the grade's
                                           bench patch, ``eco/grade_bench.patch``
``sitar_ord_tb`` (``make eco15-bench``)    the 1.5 copy: the 1.4 copy with
                                           ``eco/reset_handshake_rtl.patch``
``reset_take_tb`` (``make reset-take``)    the 1.5 copy, and the 1.4 copy in
                                           ``make reset-take-bad``, where every
                                           run must fail
unit benches (``make unit-bench``)         1.0, ``ord_apb_tb`` also on the 1.3
                                           and 1.5 copies, and
                                           ``ord_port_reset_tb`` on the 1.5 copy
                                           alone
=========================================  =============================================

``make unit-bench`` compiles each unit bench from its file list in the
folder where it runs, and a bench passes when the simulator exits without
an error and its last count line reads ``N passed, 0 failed`` with N above
zero. It fails on a missing file in a list and on a bench with no tests.
The seven benches take about 3 s together.

Figures
-------

Measured on the frozen RTL of commit ``491850b`` with the bench above, by
``signoff run signoff/sitar_ord.toml --only design,bench,coverage,mutants
-j 4`` and the same run of ``signoff/ord_port.toml``. The earlier figures
are those of the record "Second whole sign-off of both levels", with the
bench before these checks.

======================================  ==========  ==========  ==========  ==========
figure                                  station     station     partition   partition
                                        before      now         before      now
======================================  ==========  ==========  ==========  ==========
mutants caught, all (26 of 30 needed)   28 of 30    29 of 30    28 of 30    29 of 30
mutants caught, control (14 of 20)      19 of 20    19 of 20    18 of 20    18 of 20
lines covered                           100%        100%        100%        100%
branches covered                        100%        100%        100%        100%
======================================  ==========  ==========  ==========  ==========

The ``link_ready`` threshold one row low is now caught by ``queues``, and
the masked pair of the age matrix by ``credits``.

On the patched RTL of release 1.1, the sign-off run of
``signoff/sitar_ord_lane_hold.toml`` caught 29 of 30 mutants and 19 of 20
in control, covered 646 of 646 lines and 239 of 239 branches, and left the
same two survivors as 1.0 (the record "Lane hold ECO on the 1.0 top").
Its draw put no mutant into the new logic, so faults were written into
copies of it instead.

The nine faults that a run catches are sign-off fault entries of the
release 1.2 top, in ``signoff/sitar_ord_spares.faults.toml``. Entry
``lane_hold_NAME`` has its patch in ``tests/cases/lane_hold_fault_NAME.patch``,
written against the patched copy in ``build/eco/src``. Its build step runs
``make eco-source`` and applies the patch to that copy, and it must fail
the ``lane_hold`` run (``bench:run/test=lane_hold``). The hold applied one
cycle late has no entry, because no run catches it, and it stays a listed
weakness (below).

Each patch was applied to its own copy of ``build/eco/src``, and all twelve
runs were made on it in both simulators. Each of the nine failed
``lane_hold`` and passed the other eleven runs, and the one-cycle-late hold
passed all twelve. The table gives the check that failed first in
``lane_hold``, with the figures that the four-state simulator printed:

=========================================  =====================  ================================
fault                                      NAME                   first failure in ``lane_hold``
=========================================  =====================  ================================
``LANE_HOLD`` kept through a core reset    ``core_reset_kept``    ``register_value``, read-back
                                                                  of 0x81 after the core reset
read-back of 0x030 returns 0               ``read_zero``          ``lane_hold_register``
hold applied 48 cycles late                ``late_48``            ``lane_hold``, a request 10
                                                                  cycles after the end of the
                                                                  write (2 in Verilator)
hold on the output pin only                ``output_pin``         ``grant_latency``, a descriptor
                                                                  for a grant without a request
hold drops the grants of earlier requests  ``drop_grants``        ``grant_latency``, no descriptor
                                                                  for a granted request
``GNT_ERR`` masked on held lanes           ``gnt_err_masked``     ``register_value``, ``STATUS``
                                                                  after grants on a held lane
bit 7 not writable                         ``bit7_stuck``         ``lane_hold_register``
0x031 decoded as ``LANE_HOLD``             ``decode_031``         ``lane_hold_register``
``prst_n`` clears the hold                 ``apb_reset_clears``   ``lane_hold``, a held lane
                                                                  requests after the APB reset
hold applied one cycle late                ``late_1``, no entry   none: passes every run
=========================================  =====================  ================================

The one-cycle-late hold can't be seen at the pins, since the core side
performs the write about 36 core cycles before the APB write ends (below).

The faults check was run on a scratch copy of
``signoff/sitar_ord_lane_hold.toml`` whose ``include`` adds the entries'
file, by ``signoff run`` with ``--only faults -j 4``. It ran the bench on
the clean copy and on each fault's copy, twelve runs each in Verilator, and
took 9 minutes:

::

    PASS  faults       9 of 9 items passed, 542 s

The release 1.3 top has its own faults file,
``signoff/sitar_ord_saturate.faults.toml``. Its build steps make the 1.3
copy (``make eco13-source``) and apply each patch there. The nine lane hold
patches apply to that copy unchanged and each fails ``lane_hold`` again.
Ten faults are planted in the saturation, each in
``tests/cases/saturate_fault_NAME.patch``, and each fails ``registers``:

==================================================  ======================
fault                                               NAME
==================================================  ======================
counts stop at 0xFFFE                               ``top_fffe``
``MISS_COUNT 3`` still wraps                        ``port3_wraps``
the test reads the next port's count                ``full_other_port``
the gate sits on the D input of ``miss_event``      ``event_gate``
a saturated count kept through a core reset         ``core_reset_kept``
the APB reset clears the counts                     ``apb_reset_clears``
a link reset clears its count                       ``link_reset_clears``
``DESC_COUNT`` held at 0xFFFF                       ``desc_held``
the flag takes bits 15 to 2                         ``upper_15_2``
the step ignores bit 0                              ``step_upper_only``
==================================================  ======================

Each was run on its own copy with the Verilator leg of ``registers`` (the
lane hold faults with ``lane_hold``), outside sign-off. ``step_upper_only``
passed every run until ``counter_wrap`` paused links 1 and 2 after
0xFFFE. A ``DESC_COUNT`` that saturates at 32 bits
(``saturate_fault_desc_saturates.patch``) differs only after 2^32
descriptors, so no run of the top bench catches it and it has no entry;
the APB unit bench on the 1.3 copy does catch it.

The coverage leaves out only the scan branch of the reset synchronizer,
since ``scan_en`` is 0 in the functional mode.

Surviving mutants
-----------------

These mutants are not caught by any run. Each changes only behaviour that
the specification leaves free or that no pin shows in zero-delay
simulation. Sign-off's bars allow them, so they cannot stand in
``signoff/pending``, and they are listed here.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level
     - mutant
     - why no run catches it
   * - station
     - round-robin pointer's reset value
     - changes only the first tie after each core reset, whose order is free
   * - station
     - ``apb_prdata`` loaded while ``apb_pready`` is low
     - ``apb_prdata`` is defined only at a read's answer
   * - partition
     - link closure count stuck, so the link side clears only as the
       resets end
     - the clear still falls inside the core side's closed window, so no
       pin changes; no proof decided it within its minute
   * - partition
     - link closure clear forced early
     - the cleared pointer reaches the core side no sooner than the reset
       that closes it, so only a metastable or delayed synchronizer shows
       the hazard
   * - partition
     - reset synchronizer's first flop stuck at 1
     - the readies rise a cycle earlier, which is allowed

Both closure mutants are written out as patches of the 1.0 RTL in
``tests/cases/closure_mutant_count_stuck.patch`` and
``tests/cases/closure_mutant_clear_early.patch``. Each changes only the
link side's closure, in all four partition copies. On a copy of the 1.0
RTL and bench with each patch, ``reset_link``, ``reset_core`` and
``random`` with seeds 1, 2 and 3 passed in both simulators.

The draw on the RTL of commit ``f329f24`` also left the stored
barrier-valid bit of the wait entries stuck at 1, which nothing could
catch, since the bit was redundant. The bit was then removed. A draw with
another seed adds three more: the per-pair token check (not
reachable from the pins in functional use), an inverted clock of a
wait-queue clock gate (invisible in zero-delay simulation) and the queue
room flag at 127 words (not visible at the pins).

Spare cells
-----------

Release 1.2 changes no RTL, so the bench, mutants and coverage of 1.1 stand
and were run again by both levels' 1.2 sign-off with the same results. The
spares hold no logic: no run of the bench drives them, and sign-off's
equivalence and gate-level runs passed on the netlists that contain them.
Their own checks are structural. ``make scan-shift-LEVEL`` sets the
unclaimed spare flops apart and fails on any other flop off a chain
(``make scan-shift-offchain-bad-ord_port`` and
``scan-shift-spare-loaded-bad-ord_port`` show both failures), and ``make
spares-LEVEL`` measures distance, area, mix and ties (``make
spares-bad-ord_port`` fails on a deleted island). The trial of a
metal-only change was checked by sign-off's frozen and timing checks, the
scan shift and the target report, and not simulated.

Weaknesses
----------

* The held intake is exact only on the links clocked no slower than
  ``core_clk`` (0 and 2). On links 1 and 3 the bench accepts 145 or 146,
  since a gap in C1 to C3 cannot be seen at the pins.
* Round-robin order is checked only with all four links contending for one
  lane and every skid full. Lanes shared by links that also write elsewhere
  are checked for queue order, not for fairness.
* The slot-reuse sweep covers the request order in copy 0, the completion
  order in copy 1 and the class choice in copies 2 and 3, one direction
  each. A mutant at the partition level is in all four copies, but at the
  station a masked pair in another copy's selection is left to random
  traffic.
* ``DESC_COUNT`` is driven past 32 bits only in the unit bench, from a
  loaded value. At the pins it passes 16 bits in ``registers``.
* The saturation's proof of ``miss_upper`` rests on the bench and the
  faults above: no formal check of the flag's invariant is in the project.
* The APB unit bench still lists 0x030 as unmapped in the 1.1 copy, which
  holds ``LANE_HOLD`` there, so it fails on that copy. Only the 1.3 copy's
  version is corrected, and ``make unit-bench`` does not run the 1.1 copy.
* In ``counter_wrap`` the back-to-back pattern rests on links 0 and 3. A
  D-input gate was shown caught on link 0 only, since a run stops at its
  first error.
* ``SB`` counts from the crossbar's skid and ``DESC_COUNT`` from the core
  pipeline's first stage, as the interface gives them. The bench compares
  them with the link's count only once traffic has settled, and in a held
  queue with the specification's figure (``SB`` at 130).
* Scan and ``test_mode`` are not exercised by the bench; the scan shift
  check covers the chains on the netlists.
* No second mutant draw (``--seed``) and no gate-level run were made with
  these checks.
* The core side applies a ``LANE_HOLD`` write about 36 core cycles before
  the APB write ends, so a hold that took effect a cycle later than the
  RTL's, or up to about 35 cycles later, passes every run: the interface's
  N = 0 reaches only as far as the pins do. A copy of the patched RTL with
  the hold one cycle late (``tests/cases/lane_hold_fault_late_1.patch``)
  passed all twelve runs in both simulators.
* An APB reset during a ``LANE_HOLD`` write is not driven, since the
  interface leaves open whether such a lost write may still take effect.

Transfers inside a reset
------------------------

Two benches of their own, written from ``interface.rst`` ("Resets") by
another author than the RTL change's, check that no port takes a transfer
while the logic behind it is in reset. The released benches allow the
readies for up to three edges of a core reset and one of a link reset;
these allow none.

``reset_take_tb`` drives the station at the grade's clocks. Every link
presents a new descriptor in every cycle, and a take at any ``lclkN`` edge
after the reset input falls and before it is released fails the run, as
does a ready seen high at such an edge. Each reset falls and is released
at a seeded random point of the cycle, and the readies must be high again
within 16 link cycles of the release.

==============================  ==============================================
run                             what it drives and checks
==============================  ==============================================
``link_reset`` (seed 1)         24 link resets, one link at a time
``core_reset`` (seed 2)         24 core resets with all four links presenting
``apb_reset`` (seed 3)          24 ``prst_n`` pulses while the requester
                                writes and reads ``LANE_HOLD``, half of them
                                falling in the cycle after ``apb_pready`` of a
                                write rose. No transfer may end while
                                ``prst_n`` is low, the held access must end
                                after the release with ``apb_pslverr``, and a
                                clean transfer must follow
==============================  ==============================================

``ord_port_reset_tb`` does the same on the partition alone, with 24 link
resets and 16 core resets and the link alternating 300 ppm either side of
``core_clk``. Sign-off's configuration of the top carries
``reset_take_tb`` as an extra bench, which counts toward mutants and
coverage but not at a release, and sign-off's bench check does not run
it, so ``make reset-take`` runs it in the simulator and CI runs it on the
1.4 copy (``make reset-take-bad``). On the 1.4 copy every run fails: 24
takes inside 24 link resets, 287 inside the core resets, 15 of 24 held APB
writes ended inside the reset, and 80 of the partition bench's 122 checks.

Neither bench times a path. They run the RTL without delays, so a reset
that falls within the output path's delay of an edge (``spec.rst``,
"Resets and crossings") is left to the timing bound. They don't check
descriptor data, which ``reset_link`` and ``reset_core`` of
``sitar_ord_tb`` do, nor that a link reset leaves the other ports alone.
The APB run uses ``LANE_HOLD`` alone, with the links idle, and the four
links of ``reset_take_tb`` run at one period, so only their phase against
``core_clk`` drifts.

Release 1.4 bench at the grade
------------------------------

The 1.05 GHz grade runs ``core_clk`` at 0.952 ns and leaves the links at
0.9997 ns. The bench of release 1.3 derives each link period from
``+period_ns``, so at 0.952 ns it would run the links about 5% faster than
the design description and the constraints give them. The grade's one
bench change is ``eco/grade_bench.patch``, which ``make eco14-source``
applies after the four patches of release 1.3 to a copy in
``build/eco-1.4/src``. With ``+link_period_ns=X`` each link runs at X times
its own factor (0.9997, 1.0003, 0.99985 and 1.00015). Without it the
periods follow ``+period_ns`` exactly as in release 1.3. This is the whole
patch, and nothing else in the bench, the reference model or the SRAM
model changes:

.. code-block:: diff

    diff -ru a/tb/sitar_ord_tb.sv b/tb/sitar_ord_tb.sv
    --- a/tb/sitar_ord_tb.sv
    +++ b/tb/sitar_ord_tb.sv
    @@ -51,6 +51,7 @@
       string test_name = "workload";
       int seed = 1;
       real core_period = 1.0;
    +  real link_nominal_period;
       real link_period[PORTS];
       real apb_period = 10.0;
       real watchdog_ns = 200000.0;
    @@ -2658,10 +2659,13 @@
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("period_ns=%f", core_period));
    -    link_period[0] = core_period * 0.9997;
    -    link_period[1] = core_period * 1.0003;
    -    link_period[2] = core_period * 0.99985;
    -    link_period[3] = core_period * 1.00015;
    +    // Give the links a period of their own where one is named
    +    link_nominal_period = core_period;
    +    void'($value$plusargs("link_period_ns=%f", link_nominal_period));
    +    link_period[0] = link_nominal_period * 0.9997;
    +    link_period[1] = link_nominal_period * 1.0003;
    +    link_period[2] = link_nominal_period * 0.99985;
    +    link_period[3] = link_nominal_period * 1.00015;
         random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
         model = new();
         stimulus = new(model, random);

``eco/design-1.4.json`` (the top) and ``designs/ord_port_grade.json`` (the
partition, tested as ``dut.u_port0`` of the station) give ``core_clk``
0.952 ns and the links 0.9997 ns, and each of their twelve runs adds
``+link_period_ns=0.9997``. Sign-off's bench, gate-level and power runs
then use the grade's ratio, and each run's name carries the argument, for
example ``test=lane_hold,link_period_ns=0.9997``. The bench targets of
``make`` pass the period of the bench design's first clock, so ``make
eco14-bench`` runs at 0.952 ns and the earlier releases' targets still run
at 1 ns.

These runs were made on the 1.4 copy. Each sign-off run wrote to its own
folder under ``build/signoff-bench``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``make eco14-bench``, Verilator
     - 12 passed, 0 failed
   * - ``make eco14-bench``, four-state simulator
     - 12 passed, 0 failed
   * - ``signoff run signoff/sitar_ord_grade.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 20 of 20 items. The runs applied
       0.952 ns to ``core_clk`` and 0.9994, 1.0, 0.9996 and 0.9999 ns to
       ``lclk0`` to ``lclk3``.
   * - ``signoff run signoff/ord_port_grade.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 16 of 16 items, with 0.952 ns on
       ``core_clk`` and 0.9999 ns on ``lclk``
   * - ``signoff run signoff/sitar_ord_grade.toml --only faults``
     - 19 of 19 faults caught, in 443 s
   * - the 1.4 bench without ``+link_period_ns``, at ``+period_ns=1.0``,
       Verilator
     - each of the twelve logs equals that of ``make eco13-bench`` but for
       the file and line of ``$finish``
   * - the same bench check on a scratch design description with the 1.4
       copy and no ``+link_period_ns``
     - bench fails on all four links, for example ``fail clock/lclk0:
       period_ns is 0.9997; the runs applied 0.9517 ns``

The workload run prints ``FIGURE descriptors_per_cycle 3.75`` in both
simulators and both sign-off runs, against the goal of 3.0. Each link
delivers at most one descriptor per link cycle, which bounds the figure at
4 × 0.952 / 0.9997 = 3.81 per core cycle. With the links at the core
period it was 3.94.

The faults file of the grade, ``signoff/sitar_ord_grade.faults.toml``,
holds the nine lane hold and ten saturation faults of release 1.3. Every
patch applies to the 1.4 copy unchanged, and each failed the run that it
failed in release 1.3, now named with the argument (``lane_hold`` or
``registers``).

Note that the held intake in ``queues`` is exact only on links clocked no
slower than ``core_clk``. At the grade all four links are slower, so the
bench accepts 145 or 146 on every link. The log of a run prints the core
period only, and sign-off's bench check is what shows the link periods.
Coverage, mutants, the gate-level runs and the power run at the grade are
parts of each level's whole sign-off run with its grade configuration, in
the clean run of commit ``1c5d9b8`` (``runs/2026-12-22-grade-closure.rst``):
line and branch coverage 100% at both levels, mutants caught 97% and 90%
at the partition and 97% and 95% at the top, the gate-level runs
24 of 24 items at the top, and the power run at 0.952 ns at both levels.
