Integration notes
=================

Sitar-ORD is delivered as one hard block, ``sitar_ord``, that holds four
copies of the hardened partition ``ord_port``. You place it with its
scheduler and fabric edge toward the middle of the die and its link edge
toward the data link layers of the station's four ports. This page lists
what you must provide around the block and what you get from it. The
pins, bus rules and registers are in ``interface.rst``.

Clocks and resets
-----------------

Provide ``core_clk`` from the switch PLL at 1.0 GHz, one ``lclkN`` from
each port's PHY at 1.0 GHz within 300 ppm, and ``pclk`` at 100 MHz. The
three kinds of clock are asynchronous to each other, and the block
synchronizes every crossing itself. Each reset may be asserted at any
time, must stay low for at least 16 cycles of every clock it reaches, and
is released without any ordering between domains. ``lclkN`` must run while
``lrstN_n`` is high and for 16 cycles before it rises, so assert
``lrstN_n`` before you stop a link clock.

The block's own clock trees start at its clock pins. The planned clock
offsets (SRAM clocks early, scoreboard registers late) are inside the
block and need nothing from you.

Neighbours
----------

The fabric must keep to the ready rule of ``interface.rst``: a class ready
rises without waiting for ``fabN_valid`` and stays high until a descriptor
of that class transfers. The scheduler answers ``sched_req[E]`` of cycle t
only in cycle t+1. Both rules are checked by the block's testbench on its
own models of the fabric and the scheduler, so a neighbour that breaks
them is not covered by any test of the block.

Port budgets are 400 ps on the link buses, 500 ps on the fabric buses,
650 ps on the scheduler bus and 4.5 ns on APB, each for input and for
output. Each budget is referred to the mean clock arrival at the block's
registers on that port. Link data may change from the edge of ``lclkN`` at
the partition's link registers on, and must be stable 400 ps after it. The
link registers sit inside the partitions, so at the top the budget counts
from the edge at the partition's ``lclk`` pin plus the partition's mean
insertion delay at that corner, which the view writer records beside each
timing view (``ord_port_CORNER.insertion``: 80.5 ps at the fast corner,
101.2 ps at the typical one and 138.5 ps at the slow one). Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to see 10 fF.

Scan
----

The block has 20 scan chains. Chains 0 to 3 are the top's own (chain 0 on
``pclk``, 1 to 3 on ``core_clk``). Port N owns chains 4+4N to 7+4N (the
first on ``lclkN``, the others on ``core_clk``). Drive ``test_mode`` and
``scan_en`` high and every clock at up to 100 MHz to shift. The kit's scan
flop has only an inverted output, so data is inverted at every flop of a
chain, and the pattern tool must use the chain's netlist order.

Views
-----

``make views`` builds the hand-off set of each level under
``build/LEVEL/layout``:

=======================  ===================================================
file                     contents
=======================  ===================================================
``finish.gds``           the layout, the partitions' layouts streamed in
``abstract/LEVEL.lef``   the abstract, pins on M4 to M7 at the top
``abstract/LEVEL_*.lib`` timing views at the slow, typical and fast corners,
                         each written in a session of its own
``finish.v``             the netlist without fill and taps
``finish.spef``          parasitics from the layout's extraction
``finish.sdc``           the functional constraints as the flow read them
=======================  ===================================================

The constraints of both modes are ``constraints/LEVEL_func.sdc`` and
``constraints/LEVEL_shift.sdc``. The SRAM macros have only a typical
timing view, so every figure on an SRAM path is an estimate.
