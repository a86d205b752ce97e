Partition from placement to GDS
===============================

The partition was taken from its placed database (the 72 x 105.6 um
floorplan) through the new ``cts``, ``route``, ``finish`` and ``abstract``
stages with ``make LAYOUT_THREADS=4 abstract-ord_port``. The four stages
took about five minutes together.

Clock tree
----------

The trees were built of LVT buffers (``BUFx4`` to ``BUFx12f``) on an M5
wire estimate, with the port registers of each interface on leaf buffers
of their own. The tree builder reported:

::

    core_clk  Latency 217.3 - 237.2 ps, skew 20.0 ps, largest slew at a register 45.6 ps
    lclk      Latency 145.5 - 153.5 ps, skew 8.0 ps, largest slew at a register 31.5 ps

Every port group stays well inside its 25 ps window at both corners:

==========  =========  ================  =========  ================
group       slow mean  slow spread       fast mean  fast spread
==========  =========  ================  =========  ================
link        141.0 ps   -1.2 to +1.3 ps   80.6 ps    -1.5 to +1.2 ps
fabric      224.3 ps   -6.5 to +5.9 ps   138.8 ps   -4.6 to +5.0 ps
enqueue     215.1 ps   -5.2 to +7.0 ps   129.5 ps   -5.3 to +8.2 ps
scoreboard  219.4 ps   -6.6 to +2.3 ps   130.3 ps   -2.7 to +1.8 ps
config      223.8 ps   -13.6 to +4.9 ps  133.8 ps   -9.4 to +3.4 ps
==========  =========  ================  =========  ================

The enqueue group holds 1,124 registers, because ``enq_ready`` stalls the
whole core pipeline. Hold repair at the fast corner with a 15 ps margin
added 3,535 buffers, nearly all on scan paths, where each flop's ``QN``
drives the next flop's ``SI`` over a few microns.

Routing
-------

Global routing with a quarter of each layer held back ended with 16
tracks of overflow on 15 gcell edges, and 13 on 12 after the repair on
the global routes. The detailed router finished with no violation in its
own report, and the row fill needed the fillers of all three thresholds
(a first try with RVT fillers alone stopped at DPL-0050, no filler for the
LVT implant).

==================  ============  =============  =============
figure              after tree    global route   extracted
==================  ============  =============  =============
setup WNS (slow)    +20.8 ps      +12.1 ps       +10.1 ps
setup TNS           0             0              0
hold WNS            +15.0 ps      +15.1 ps       +12.5 ps
cell area           4,740 um2     4,792 um2      4,792 um2
==================  ============  =============  =============

Hold buffers added at the tree and at global route came to about 4,000
``BUFx2`` cells, some 350 um2 or 7% of the cell area.

The first route stage reported its timing from global-route estimates,
because extraction reaches the timer only through a written and re-read
SPEF. The stages now write ``route.spef`` and read it back before the
report.

Views
-----

The abstract stage writes the LEF and one Liberty view for each corner,
each in a session of its own from the constraints without drivers. The
slow view gives the clock tree path of ``core_clk`` as 190 to 222 ps, which
the top's tree builder uses to balance the partitions' registers with its
own.

Not checked here: flat timing of both levels together, and the top's view
of the link ports (see the top's record).
