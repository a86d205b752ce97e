Top routing
===========

The top was taken from its placement through the clock tree, routing and
GDS with ``make LAYOUT_THREADS=4 finish-sitar_ord``, on the partition's
views from its finished layout. The scoreboard's plan was +40 ps by then.

Pin access of the macros
------------------------

The first route on a trial database stopped in the detailed router before
its first pass:

::

    [ERROR DRT-0073] No access point for u_queue0.u_sram_a.u_macro/rdata_out[0] (fakeregfile_128x64).
    4972 pins have none ... 4972 pins of blocks lie on no track of their layer

The floorplan placed the SRAMs and the partitions at exact positions, so
their pins fell between the top's tracks (all 212 signal pins of each SRAM
and 523 of each partition). The SRAMs are now placed without ``-exact``,
which moves each onto the M4 tracks, and each partition stands on a step
of 0.432 um from the core's edge, the least step on both the site grid and
the 0.048 um pitch of the M5 tracks. Every signal pin then lies on a
track.

Congestion
----------

With a quarter of each layer held back, as in the partition, global
routing ended with 17,094 tracks of overflow, 9,776 of them on M6, and
7.5% of the die over capacity. The congestion report put the worst edges
in the rows above the SRAMs, where the scheduler and fabric pins enter.
With a tenth held back the same database overflowed by 7 tracks, and the
setting was changed to that. The full run then gave:

::

    [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (166.4, 122.0) (168.7, 124.3) um: 126% of what detailed routing can fill; 13.3% of the die is above 100%.

The detailed router went from 23,498 violations to 8,163 and then 2,691,
and stopped:

::

    [WARNING DRT-9910] 2691 violations are left after 1 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Of the 2,676 markers with a place, 2,326 lie within 2 um of an SRAM's pin
edge, 1,502 of them on M4, the SRAM pins' layer (742 metal spacing, 656
end-of-line keep-out, 601 shorts). They are not spread evenly:

=========  ==========  ==========
queue      SRAM A      SRAM B
=========  ==========  ==========
0          7           4
1          126         6
2          341         478
3          638         555
4          81          29
5 to 7     0 to 33     3 to 33
=========  ==========  ==========

The markers gather in the middle of the band. The crossbar region of this
run stood at x 137 to 178 um, under queues 3 and 4, and the word buses
from the four partitions to it and from it to the eight queues run along
the band there. The band under queues 2 to 5 holds fewer cells (2,400 to
2,700 instances each) than under queues 0, 1 and 7 (3,600 to 4,300), so
the crowding at those pins comes from the wires that pass, not from cell
density, and the global router did not see it. This is left for the
floorplan. The congestion map of the middle of the band, a wider logic gap
there, or routing blockages that keep passing wires off the SRAM pin
edges are the next things to try.

The extractor refuses a layout with shorts (RCX-0577, 896 nets), so the
route and finish stages now fall back on estimates from the global routes
and say so, and the finish stage writes no SPEF for the top.

Figures
-------

==================  =============  =============  ==============
figure              after tree     global route   detailed route
==================  =============  =============  ==============
setup WNS (slow)    -85.9 ps       -35.8 ps       -13.7 ps (est.)
setup TNS           -1,112 ps      n/a            -62.8 ps (est.)
hold WNS            -188.0 ps      -150.7 ps      -142.6 ps (est.)
overflow            n/a            38 tracks      n/a
router violations   n/a            n/a            2,691
==================  =============  =============  ==============

The remaining setup misses include the APB-to-core crossing into
``u_regs.read_data``, whose 800 ps bound the path from the held APB
address through the register read multiplexer misses by 39 ps. The hold
misses are those of the link ports described in the clock tree record.

Achieved offsets in this run, against the mean arrival of the top's other
``core_clk`` registers (328.0 ps at the slow corner, 191.8 ps at the fast):

==================  ========  ===========  ===========
group               plan      slow         fast
==================  ========  ===========  ===========
SRAM clocks         -80 ps    -85.2 ps     -46.2 ps
scoreboard          +40 ps    +37.8 ps     +19.9 ps
==================  ========  ===========  ===========

The ``lclk1`` and ``lclk2`` nets reach their partitions' clock pins
through a buffer 210 um away and arrive with a slew of 117 ps at the slow
corner, because no rows lie under the partitions along the south edge.

Not checked here: timing on extracted wires, which the shorts prevent.
