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
All twelve pass on the RTL in both simulators.

=============  ==============================================================
run            what it drives and checks
=============  ==============================================================
workload       uniform traffic at full rate; prints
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
credits        credit exhaustion in each class, requests held off while
               completions flow, single-class burst rates
parity         injection in each SRAM word: ``sched_perr``, ``STATUS``,
               ``FATAL``, lane stop, no early release
protocol       a grant without a request, fabric readies alternating
               within the ready rule
registers      every register, W1C, unmapped addresses
random         two seeds of mixed traffic with every check on
=============  ==============================================================

Figures
-------

Measured by sign-off's mutant and coverage checks on the RTL of commit
``491850b``, at which the RTL is frozen (the partition in its whole run,
the station in CI):

======================================  ==========  ==========
figure                                  station     partition
======================================  ==========  ==========
mutants caught, all (26 of 30 needed)   28 of 30    28 of 30
mutants caught, control (14 of 20)      19 of 20    18 of 20
lines covered                           100%        100%
branches covered                        100%        100%
======================================  ==========  ==========

The coverage leaves out only the scan branch of the reset synchronizer,
since ``scan_en`` is 0 in the functional mode.

Surviving mutants
-----------------

These mutants are not caught by any run. Sign-off's bars allow them, so
they cannot stand in ``signoff/pending``, and they are listed here.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level
     - mutant
     - why no run catches it
   * - station
     - ``link_ready`` threshold one row low
     - costs throughput only; the intake while the core is held is not specified
   * - station
     - round-robin pointer's reset value
     - changes only the first tie after reset, whose order is free
   * - station
     - ``apb_prdata`` loaded while ``apb_pready`` is low
     - ``apb_prdata`` is defined only at a read's answer
   * - partition
     - closure count stuck, or clear forced early
     - the hazard it guards against needs metastability to show; no proof was run
   * - partition
     - reset synchronizer's first flop stuck at 1
     - the readies rise a cycle earlier, which is allowed
   * - partition
     - one pair of the wait queue's age matrix masked
     - needs a slot-reuse test for that pair; none was kept

The draw on the RTL of commit ``f329f24`` also left the stored
barrier-valid bit of the wait entries stuck at 1, which nothing could
catch, since the bit was redundant. The bit was then removed. A draw with
another seed adds three more: the per-pair token check (not
reachable from the pins in functional use), an inverted clock of a
wait-queue clock gate (invisible in zero-delay simulation) and the queue
room flag at 127 words (not visible at the pins).

Weaknesses
----------

* The intake of a link while the core side is held is not specified, so
  no run checks that a posted queue holds exactly 128 words at the pins.
* The bench does not check round-robin fairness, the wrap of
  ``MISS_COUNT`` and ``DESC_COUNT``, or that ``linkN_ready`` stays high
  while the FIFO has room.
* Scan and ``test_mode`` are not exercised by the bench; the scan shift
  check covers the chains on the netlists.
