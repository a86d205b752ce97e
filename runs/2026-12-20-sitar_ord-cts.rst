Top clock tree and planned offsets
==================================

The top's clock stage was run six times on trial placements, each from
the same placed database, while the construction of the two planned
offsets was worked out. Offsets are measured against the mean arrival of
the top's other ``core_clk`` registers at the slow corner.

First tries
-----------

In the first run the SRAM clock pins were taken off the tree before it was
built and each queue's four pins were hung on a new ``BUFx4`` at the
nearest tree net that arrived well ahead of the target. Each landed 100 to
130 ps late (412 ps against 283). The four pins load 100 fF, and behind
about 25 um of M5 the buffer alone took 130 ps. The tap became a
``BUFx12f``.

The second run picked taps by distance and fell back on the clock port
when none within 60 um arrived early enough. Four queues hung on the port
net, whose long new wires slowed the whole tree by about 100 ps, so the
reference moved from 363 to 464 ps after the offsets had been aimed:

::

    cts_tree slow offset group sram: -134.2 ps against -80 planned
    cts_tree slow offset group scoreboard: +4.8 ps against +80 planned

The same run showed the effect of the port branches. The tree builder
copied the scheduler registers' branch buffer down to the leaves, as it
does with clock gates, and the grant registers came two levels and about
30 ps behind the other registers. Their hold check from ``sched_gnt``
failed by 55 ps. The top's port registers now stay on the balanced tree.

Construction that held
----------------------

The SRAMs now stay on the tree while it is built. Each macro's two clock
pins then move up their own branch to the latest net that arrives early
enough, where a ``BUFx12f`` at the pins drives them and ``BUFx4`` cells in
front of it bring them to the target. The taps load the upper tree and
make every register about 25 ps later, so the chains are lengthened once
more against the final mean. The scoreboard registers stay on their 42
leaf nets, each of which gets a chain of ``BUFx4`` cells sized from the
delay of one buffer and trimmed in up to three rounds.

==================  ========  ===========  ===========  ===========
group               plan      slow         fast         spread (slow)
==================  ========  ===========  ===========  ===========
SRAM clocks         -80 ps    -74.4 ps     -44.6 ps     -7.0 to +5.6 ps
scoreboard          +80 ps    +85.3 ps     +49.7 ps     -15.4 to +14.6 ps
==================  ========  ===========  ===========  ===========

Both offsets are within 20 ps of plan at the slow corner, where setup is
judged. At the fast corner they shrink with the buffer delays that build
them, to a little over half. The registers of ``core_clk`` arrive at
about 325 ps (slow) and 195 ps (fast), and the partitions' clock pins at
about 230 ps, which with the partitions' own 190 to 222 ps puts their
registers within the top's spread.

After the offsets, setup repair at the slow corner and hold repair at
both corners left +17.5 ps of setup slack. The scheduler port group spread
from -42.9 to +13.4 ps at the slow corner, beyond its 25 ps window. The
stage now brings the registers of a port group that arrive over 15 ps
ahead of their mean up to it, with the same leaf chains.

Hold at the link ports
----------------------

Hold at the top fails by up to 188 ps on the link buses into the
partitions. ``lclkN`` reaches no register of the top, so the mean arrival
that the constraints refer the link budget to is the ideal clock edge,
while the partitions' views hold each link input 54 to 66 ps after their
clock pin, which the top's tree reaches 40 to 120 ps after the port. The
hold repair found no room for buffers in the rows between the partitions
and the south edge (RSZ-9481). The partition holds these inputs against
its own port registers' mean, which is where the budget belongs, so this
is a question for the top's constraints, not for repair.

Not checked here: the offsets and groups on extracted wires, which the
route stage's timing and sign-off measure.
