Integration notes
=================

Sitar-ORD is delivered as one hard block, ``sitar_ord``, that holds four
copies of the hardened partition ``ord_port`` and 16 ``fakeregfile_128x64``
SRAMs. You place it with its scheduler and fabric edge toward the middle
of the station and its link edge toward the data link layers of the
station's four ports. This page lists what you must provide around the
block and what you get from it. The pins, bus rules and registers are in
``interface.rst``. Figures are those of the closing run
(``runs/2026-12-21-release.rst``) unless another run is named.

Clocks and resets
-----------------

=============  ======================  ==========================================
clock          frequency               reaches
=============  ======================  ==========================================
``core_clk``   1.0 GHz, switch PLL     the top's logic, the SRAMs, every partition
``lclkN``      1.0 GHz within 300 ppm  the link side of partition N
``pclk``       100 MHz                 the request side of the APB bridge
=============  ======================  ==========================================

The three kinds of clock are asynchronous to each other, and the block
synchronizes every crossing itself. Each reset may be asserted at any
time, must stay low for at least 16 cycles of every clock it reaches, and
is released without any ordering between domains. ``lclkN`` must run while
``lrstN_n`` is high and for 16 cycles before it rises, so assert
``lrstN_n`` before you stop a link clock.

The block's clock trees start at its clock pins. You see the block's
insertion delay in the timing views as clock tree paths, and as a mean
arrival at the registers behind each clock pin in the file
``sitar_ord_CORNER.insertion`` beside each view:

=============  ==========  ==========  ==========
clock          FF          TT          SS
=============  ==========  ==========  ==========
``core_clk``   199.9 ps    246.1 ps    329.6 ps
``lclkN``      90.8 ps     113.4 ps    154.5 ps
``pclk``       38.4 ps     46.1 ps     60.2 ps
=============  ==========  ==========  ==========

The figures are measured with an ideal edge at the pin, as the views are
written. ``core_clk`` counts the top's own registers, and ``lclkN`` the
partition's link registers behind the top's link clock buffer (up to
0.1 ps apart over the four ports).

Budgets
-------

Every budget is referred to the mean clock arrival at the block's
registers on that port, as the requirements give it. An input may change
from that edge on and must be stable the budget after it. An output is
valid the budget before the next edge at those registers.

==================  ===========  ====================================  ==============
interface           budget       reference                             bus rules
==================  ===========  ====================================  ==============
link N              400 ps       ``lclkN`` at partition N's link       valid/ready,
                                 registers                             credits
fabric N            500 ps       ``core_clk`` at the port registers    class readies
scheduler           650 ps       ``core_clk`` at the port registers    grant in t+1
APB                 4.5 ns       ``pclk`` at the bridge's registers    APB3
scan                4.0 ns       each chain's clock at its registers   shift only
==================  ===========  ====================================  ==============

The link registers sit inside the partitions. At the top the link
budgets therefore count from the partition's ``lclk`` pin plus the
partition's mean insertion delay at that corner, which the partition's
view writer records (80.5 ps at FF, 101.2 ps at TT, 138.5 ps at SS). The
block's own sign-off can't read a budget so referred and lists the link
budgets as open with a ``tool:`` reason. Flat timing of both levels' layouts
times the link buses from the link registers themselves and meets them in
both modes at every corner (``make flat-timing``). Every input is assumed
to be driven by ``BUFx4_ASAP7_75t_R`` and every output to see 10 fF.

The fabric must keep to the ready rule of ``interface.rst``: a class ready
rises without waiting for ``fabN_valid`` and stays high until a descriptor
of that class transfers. The scheduler answers ``sched_req[E]`` of cycle t
only in cycle t+1, and must grant a lane that keeps asking within a
bounded time (Sitar-ORD interface, "Scheduler bus"). These rules are
checked by the block's testbench on its own models of the fabric and the
scheduler, so a neighbour that breaks them is not covered by any test of
the block.

Lane hold
---------

Release 1.1 adds ``LANE_HOLD`` at 0x030, one bit for each scheduler lane
(``interface.rst``, "Lane hold"). While bit E is 1, ``sched_req[E]`` is
low, from the end of the APB write that sets it, and the grants of
requests made before then are still served. Use it to keep a lane from
asking while the fabric behind it retrains. A held lane's queue keeps
filling, and once it is full every port with a posted write for that lane
waits on all of its egresses, so hold a lane only as long as you must.
Ports that never write to the lane run on. A core reset clears every hold,
so set the bits again after one; ``prst_n`` keeps them. The register is
new in 1.1, and in 1.0 the address answers with ``apb_pslverr``.

Clock offsets
-------------

Two register groups inside the block are clocked apart on purpose. The
16 SRAMs' clock pins lead the top's other ``core_clk`` registers by 80 ps
at SS, and the scoreboard's 672 count and departed-token registers lag
them by 40 ps. Each partition's ``core_clk`` pin leads by the partition's
own insertion delay, so that its registers line up with the top's. The
offsets are built inside the block's clock tree from its ``core_clk`` pin.
They ask nothing of you: no port register belongs to an offset group, and
the port budgets above already count from the registers as built. Their
figures are in ``spec.rst`` under "Clock offsets".

Scan
----

The block has 20 scan chains. Chains 0 to 3 are the top's own (chain 0 on
``pclk``, 1 to 3 on ``core_clk``). Port N owns chains 4+4N to 7+4N (the
first on ``lclkN``, the others on ``core_clk``), which pass through the top
between the block's scan pins and the partition's.

==========  ============  =======================  =========
chains      clock         flops each               inverted
==========  ============  =======================  =========
0           ``pclk``      95                       yes
1           ``core_clk``  2,345                    yes
2, 3        ``core_clk``  2,337                    yes
4+4N        ``lclkN``     1,533                    yes
5+4N, 6+4N  ``core_clk``  1,990                    no
7+4N        ``core_clk``  1,992                    no
==========  ============  =======================  =========

To shift, drive ``test_mode`` and ``scan_en`` high and every clock at up to
100 MHz. ``test_mode`` opens every clock gate and holds the synchronized
resets inactive. The kit's scan flop has only an inverted output, so data
is inverted at every flop of a chain. The pattern tool must use the order
in ``sitar_ord_scan_chains.txt``, which gives each flop's place from the
scan input and the inversion before its own scan input. In the functional
mode ``test_mode`` and ``scan_en`` must be held low.

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ``VSS``. Its supply pins are
the M7 straps, 0.544 um wide on a 10.8 um pitch across the whole die (31
of each net). Connect your grid to every one of them from M8. Below them
the top's grid runs M6 straps at 5.4 um, which cross the partitions and
join their M5 straps, M5 straps at 5.4 um over the top's rows and at
1.08 um over each SRAM, and the M1 and M2 rails.

Sign-off feeds every M7 strap as an ideal source, and every SRAM counts
3 mW. At the uniform workload (``+test=workload``, TT, 1 GHz) the static
drop was 0.09% (0.64 mV) inside the partition and 1.55% (10.9 mV) at the
top, against 1% and 2%. A grid that feeds the M7 straps from fewer
points than every strap will drop more.

Sign-off's power at that workload is 4.67 mW for one partition and
170.9 mW for the whole block. The top's figure already holds the
partitions: sign-off counts each partition copy with the power of its own
run and adds the 3 mW estimate to each SRAM. Its ``power/instances.tsv``
(release 1.3 top) splits it as follows:

=============================================  ===========
part                                           power
=============================================  ===========
the top's own cells                            15.9 mW
16 SRAMs, as their Liberty view gives it       88.4 mW
16 SRAMs, the 3 mW estimate each               48.0 mW
4 partitions, 4.67 mW each from their own run  18.7 mW
whole block                                    170.9 mW
=============================================  ===========

Every SRAM figure is an estimate, since the macro has no characterized
power.

Die, pins and placement
-----------------------

==========  ======================  ====================================
level       die                     pins
==========  ======================  ====================================
top         332.640 x 166.320 um    link pins south, fabric, scheduler,
                                    clock and partition scan pins north,
                                    APB west, test east
partition   71.982 x 105.300 um     link pins south, every other pin
                                    north
==========  ======================  ====================================

The link pins of port N lie on the south edge under partition N, from
west to east. The fabric and scheduler pins of each port and lane lie on
the north edge above their logic. ``sitar_ord_pins.txt`` gives every pin
in order along each edge with its layer and position. Pins stand on M4
to M7, so keep your wires to them on those layers and leave the block's
area free of other routing below M8.

Place the block with its south edge facing the data link layers, since
each link bus carries 113 inputs with a 400 ps budget, and its north edge
facing the fabric and the scheduler. Keep ``core_clk`` short into the
clock pin on the north edge, which lies in its middle.

The 1.05 GHz grade
------------------

Release 1.5 is the grade with the reset handshakes of ``interface.rst``
("Resets"): the link readies fall within 400 ps of ``lrstN_n`` and 600 ps
of ``core_rst_n`` at SS. Its views are in ``build/LEVEL/views-1.5``, and
at the top its link budgets count from the 1.5 partition's insertion,
72.7 ps at FF, 91.8 ps at TT and 126.2 ps at SS. The views of both levels
carry arcs from the reset pins to the link readies, which a timer sees
only in the functional mode; the shift constraints cut them. The rest of
this section gives release 1.4's figures.

Release 1.4 is the same block with ``core_clk`` at 1.05 GHz (952 ps), from
the same PLL (``spec.rst``, "Release 1.4 speed grade"). Its function is
release 1.3's, and both levels were laid out anew. What changes for you:

- ``core_clk`` runs at 952 ps with 30 ps of setup uncertainty. The link
  clocks stay at 1.0 GHz within 300 ppm, ``pclk`` at 100 MHz and scan
  shift at 100 MHz.
- The budgets at the pins are those of "Budgets" above, in ps, so the
  block keeps 302 ps inside for the scheduler ports and 452 ps for the
  fabric bus; the budgets outside don't move.
- Ports, pins, pin order, outline and supply straps are those of release
  1.3's top, and its partitions keep those of release 1.2's partition:
  sign-off's ``frozen`` check holds both levels to them. The grade drops
  into the same place in the station floorplan.
- The timing views, SPEF, netlist, GDS, chains and spare lists are the
  grade's own, in ``build/LEVEL/views-1.4`` (``make views``, whose default
  is release 1.4; ``RELEASE=1.3`` builds the 1.0 GHz set). Don't mix the
  two sets: the grade's cells, trees and wires differ throughout.
- The mean clock arrival behind each clock pin at the grade
  (``sitar_ord_CORNER.insertion`` in ``views-1.4``):

  =============  ==========  ==========  ==========
  clock          FF          TT          SS
  =============  ==========  ==========  ==========
  ``core_clk``   215.9 ps    261.4 ps    344.1 ps
  ``lclkN``      84.1 ps     105.6 ps    144.3 ps
  ``pclk``       32.8 ps     39.6 ps     51.7 ps
  =============  ==========  ==========  ==========

  ``lclkN`` differs by up to 0.2 ps over the four ports. At the top the
  link budgets count from the partition's ``lclk`` pin plus the grade
  partition's insertion, 74.0 ps at FF, 93.6 ps at TT and 128.7 ps at SS.
- Sign-off's power at the uniform workload, with ``core_clk`` at 952 ps
  and the links at 999.7 ps, is 4.68 mW for one partition and
  176.6 mW for the whole block (17.2 mW in the top's cells, 92.7 mW in
  the SRAMs' view, 48.0 mW from the 3 mW estimate of each SRAM and 18.7 mW
  from the four partitions); the static drop was
  0.10% (0.67 mV) inside the partition and 1.63% (11.4 mV) at the
  top, against 1% and 2%.
- Every spare of the grade is free. The saturation of release 1.3 is in
  the grade's synthesized logic, not in claimed spares. The top has 49
  islands with 1,812 spare cells, the partition 24 with 1,152.

Views
-----

``make views`` builds the hand-off set of each level from its finished
layout: for release 1.5, from the spare stage of each grade layout into
``build/LEVEL/views-1.5``. Release 1.4's set builds at commit
``516720a``. ``RELEASE=1.3`` builds the 1.0 GHz
set, the 1.2 partition's and the 1.3 top's, into ``build/LEVEL/views``,
and ``RELEASE=1.2``, ``1.1`` or ``1.0`` an earlier release's set:

============================  ================================================
file                          contents and how it was made
============================  ================================================
``LEVEL.gds``                 the layout, the partitions' layouts streamed in
``LEVEL.lef``                 the abstract, written by the router
``LEVEL.v``                   the netlist without fill and taps
``LEVEL_CORNER.lib``          timing view at SS, TT or FF, each written in a
                              session of its own from constraints without
                              port drivers, after an extraction
``LEVEL_CORNER.spef``         that extraction (the kit has one set of rules,
                              so the three carry the same wires)
``LEVEL_CORNER.insertion``    mean clock arrival behind each clock pin
``LEVEL_MODE.sdc``            the functional and shift constraints, with each
                              port delay resolved to its reference pin,
                              written with SS, TT and FF loaded: a link
                              delay of the top takes the partition's FF
                              insertion as its earliest and its SS
                              insertion as its latest, and each driving
                              cell is named without its library, so the
                              one file serves every corner
``LEVEL_scan_chains.txt``     the chains in shift order
``LEVEL_pins.txt``            the pin order of each edge
``LEVEL_spares.txt``          every spare cell with its island, cell and
                              place (lower-left corner, um)
============================  ================================================

``make check-views`` times the top's Liberty views against its layout at
every corner, and for release 1.5 the partition's too, and fails on any
arc more than 3 ps apart. For release 1.5 every arc of the top lies
within 1.1 ps of its layout at every corner, and of the partition within
2.6 ps. The view writer times each input's wire to its first cell once,
for a step at the pin, and keeps that delay at every slew of the view's
tables, while the wire's delay grows with a slower driver. A view
therefore asks slightly too little setup of an input with a long wire
behind its pin when it is driven slowly: at the partition,
``scan_in[0]``, whose buffer stands 64 um from its pin, by 2.5 ps at
SS. At the top every input's buffer stands within 10 um of its pin. The
SRAMs have only a typical timing view, so every figure on an SRAM path
is an estimate.

Metal-only changes
------------------

Both levels hold islands of spare cells (``spec.rst``, "Release 1.2 spare
cells"), so that a small change can be made without new base layers. Such
a change keeps every cell where it is, fill included, and touches only the
routing: V1 and M2 to M7 with their vias at the top, V1 and M2 to M5 in the
partition. M1 and everything below it belong to the cells and stay as they
are, and so do M8 and above, which are yours.

To claim spares, find them by name (``spare_rRcC_CELL``, listed with their
places in ``LEVEL_spares.txt``). No mark is stored on them, so your change
stage marks every ``spare_*`` cell ``dont_touch`` before its repairs, and
clears the mark on the spares that it claims before it reconnects them.
Take each claimed input off its tie net and onto its new net. A tie net
that loses all of its loads is removed, and its tie cell stays as a spare.

A claimed flop needs a clock. Join it to a nearby leaf of ``core_clk``
whose sinks hold no SRAM clock pin, no scoreboard count or departed-token
register, no partition clock pin and no register of a ``sched_*`` or
``apb_*`` port. Such a leaf is in no offset group and on no port register
branch, so the planned offsets and the port skew stay as they were.
``flow/stage_trial.tcl`` chooses its leaf that way. Record the arrival at
every register of the leaf before and after, and run
``make offset-analysis-sitar_ord`` to see the margin left in each group.

The flop must join a scan chain in the same change. Put it after a flop X
of the same clock: X's output drives the spare's scan input, the spare's
output drives the scan input that X drove, and the spare takes X's scan
enable net. The chain grows by one flop and its inversion changes, so
rebuild the views and give the pattern tool the new
``LEVEL_scan_chains.txt``.

Route only the nets that changed, with every other net held as wiring, as
``flow/eco/hold_wires.tcl`` does: the changed nets are routed in a session
read from the DEF in which every other net is special wiring, and their
routes are copied back into the DEF. Then sign the level off again with
its own configuration, whose ``[frozen]`` table keeps ``base_layers``
against the release it started from, as ``signoff/sitar_ord_trial.toml``
does, and run the scan shift, offset and target checks. A change to the
partition needs its views rebuilt and compared, and the top signed off
again with them. ``runs/2026-12-21-spares.rst`` records a trial that
claims one spare flop this way.

Release 1.3 is the worked example (``flow/stage_saturate.tcl``,
``runs/2026-12-22-saturate.rst``). Its RTL change, saturating miss counts,
is first made and verified in the RTL: a patch pair in ``eco/`` applied to
a copy of its own (``make eco13-source``), with its own synthesis, which
is the reference of sign-off's ``equiv``. The stage then maps the change
onto spares by hand-written rules rather than by copying the synthesized
cones, which would need several times the spares in reach. It proceeds as
follows:

1. Take the budget from the start's netlist. Every flop gives only QN, so
   count for each signal the polarities that the start already carries
   (an inverter or buffer of the start may serve as a source) and the
   spares of each kind within reach.
2. Time the paths that the change lengthens on the start, and keep new
   logic off the tightest ones. In 1.3 a direct all-ones test in front of
   the incrementer missed by up to 236 ps. A flag register takes most of
   it off the path, and the incrementer sees one OR more.
3. Choose spares by an estimate of their arrival, tightest path first,
   and put the gates that sit on a critical path beside their loads.
4. Route only the nets that the change cuts or joins, with every other
   net held. Where held wires leave a claimed spare's pins no access, the
   stage marks that spare blocked and chooses again (one spare in 1.3).
5. Sign off with a ``[frozen]`` table that keeps ``base_layers`` and
   ``clock_tree`` against the start, listing claimed flops under
   ``except`` because they join leaves as new sinks.

The register block's island ``r3c0`` and the islands along the west
column are not the nearest spares to the miss counters, which the 1.0
placement put at y = 121 to 151 um beside ``r5c0``, ``r6c0``, ``r6c1``
and ``r5c1``. 1.3 claimed 64 logic cells and 4 flops from 13 islands and
left 912 spares. ``make spares-sitar_ord`` lists what each island has
left and the class of change that it still serves. Near the register
block (within 30 um of its centre) 55 spares are left: enough for a
register of up to 10 bits with its load enables, or for a change of up to
27 two-input gates, but not for a second change of the 1.3 kind there.

