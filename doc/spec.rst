Sitar-ORD specification
=======================

Sitar-ORD is the peer-to-peer ordering unit of one station of a 128-lane
PCIe Gen5 switch. The switch has eight x16 ports in two stations of four.
Each of the station's four ports hands its TLP descriptors to the unit,
which routes each one to one of the switch's eight egress ports. Posted
writes go through eight per-egress queues to the fabric scheduler.
Non-posted requests and completions wait in their port until every earlier
posted write from that port to the same egress has left, and then go out on
the port's fabric bus. The unit is built in ASAP7 at 1.0 GHz.

What you see at the pins and registers is in ``interface.rst``. This
document gives the structure behind it, the sizes and budgets, the clock
plan and the floorplan.

Levels
------

===========  ==============  =========  ==========  ===========  ==========
level        module          instances  estimate    planned      ceiling
===========  ==============  =========  ==========  ===========  ==========
partition    ``ord_port``    4          20,000      19,600 each  40,000
top          ``sitar_ord``   1          17,000      27,500       34,000
===========  ==============  =========  ==========  ===========  ==========

The estimates are the requirements'. The planned sizes are the synthesized
netlists of release 1.0 (19,606 and 27,487 cells), and the ceilings are
the locked limits, twice each estimate, which a change of synthesis
settings alone must not reach. For release 1.1 sign-off's size check
counts the patched synthesis of the top, 27,617 cells without buffers and
ties, while the ECO adds 212 cells to the 1.0 layout, 64 of the patch and
148 repair buffers. The top is 62% over its estimate because of two
units. The crossbar holds about 10,400 cells in its four two-entry skid buffers and
eight winner word registers, each a 128-bit word with its multiplexers.
The scoreboard holds about 4,000 cells, since each of its 32 ingress and
egress pairs keeps a count, a departed token and the next token.

The partition is hardened once and placed four times (``u_port0`` to
``u_port3``). Its wait-queue depth ``WAIT_DEPTH`` is its only sizing
parameter, set in ``ord_port`` and never overridden by the top. The first
synthesis gave 13,309 cells at the planned depth of 16, 18,700 at 28 and
19,694 at 30 (each entry adds about 500 cells), and 19,606 at 30 once the
redundant barrier-valid bit of the wait entries was dropped. ``WAIT_DEPTH`` is 30 (15
credits per class), which brings the partition nearest 20,000 cells. That
is well above the floor that the credit loop sets for the uniform workload
(a quarter of a descriptor per cycle per class needs 4 credits at 14
cycles, or 6 when each entry also waits 10 cycles for its barrier).

Clocks
------

============  =====================  =========================================
clock         period in the SDC      drives
============  =====================  =========================================
``core_clk``  1.000 ns               everything not listed below
``lclkN``     0.9997 ns              port N's link register, the write side of
                                     its crossing FIFO and its credit counters
``pclk``      10 ns                  the request side of the APB bridge
============  =====================  =========================================

``lclkN`` is 1.0 GHz within 300 ppm, so the SDC uses the fastest case. All
clocks are asynchronous to each other. Setup uncertainty is 3% of the
period and hold uncertainty 8 ps.

Clock gates, each an integrated clock-gating cell behind ``ord_icg``, enable
the wait-queue entries, the crossing FIFO rows, the partitions' window
copies and the top's lane output registers. ``test_mode`` opens them all.

Resets and crossings
--------------------

Each domain has its own reset input, asserted asynchronously and released
through a two-flop synchronizer in that domain (``ord_rst_sync``). Other
flops take the synchronized reset synchronously, with one exception: the
handshake outputs of the ports where the block takes a transfer. The three
link readies of each port and ``apb_pready`` and ``apb_pslverr`` are
cleared asynchronously, so they fall as soon as the logic behind the port
enters reset, and no transfer completes in the edges that the
synchronizers and closures take to see the reset. The link readies have a
synchronizer of their own in ``lclk`` (``u_ready_rst_sync``), whose input
is the AND of ``lrst_n`` and ``core_rst_n``. The APB answer is cleared by
the synchronized ``prst_n``. Each flop with an asynchronous reset gets a
scan multiplexer in front of D when the chains are stitched, because no
scan flop of the kit has one. ``test_mode`` holds every synchronized reset
inactive.

A reset carried into another domain passes through a plain two-flop
synchronizer (``ord_sync2``), so both of its edges are synchronous in the
receiving domain. It never asserts a running domain's logic in the middle
of a cycle. The link readies are the one exception: the core reset clears
them at once through their own synchronizer, and reaches no other flop of
the link side that way.

A reset that falls shortly before a clock edge can still meet that edge
with the old handshake, so the path from the reset pins to the link
readies is bounded in the functional constraints. The partition times
through the clear arcs and bounds it to 350 ps from ``lrst_n`` or
``core_rst_n``, and its timing views carry the path as an arc from each
reset pin to each ready. The top bounds it to 400 ps from ``lrstN_n`` and
600 ps from ``core_rst_n``, which enters in the middle of the north edge.
All three bounds are at SS. The path from ``prst_n`` to ``apb_pready`` and
``apb_pslverr`` is not bounded: the timer takes the 4.5 ns APB output
budget from a ``set_max_delay`` on it, and the locked limits allow none
longer than 1 ns. On the layout of release 1.5 that path takes 0.58 ns at
SS, timed with the clear arcs, against the 10 ns ``pclk`` period. In shift
mode ``test_mode`` holds the readies' synchronizer inactive, so the top's
shift constraints cut the views' arcs from the resets to the readies.

Every crossing (each port's FIFO and credit counters, the APB bridge) has a
closed flag on each side. A side is closed while its own reset or the other
side's synchronized reset is active, and for ``HOLD`` cycles of its own
clock after both have gone. A closed side neither writes nor reads the
crossing. Once a side has been closed for ``HOLD`` cycles it clears its
pointers, toggles and counts, and it keeps them clear while it stays
closed. ``HOLD`` covers three cycles of the other side's clock, so the
other side has closed before any value that it synchronizes changes:

=====================  ===========  ==========
crossing               side         HOLD
=====================  ===========  ==========
port FIFO and credits  ``lclkN``    8
port FIFO and credits  core         8
APB bridge             ``pclk``     4
APB bridge             core         40
=====================  ===========  ==========

The reset widths that ``interface.rst`` requires are longer than any
``HOLD`` plus both synchronizers, so both sides are clear before either
opens.

Partition ``ord_port``
----------------------

=======  ==============  ==================================================
stage    clock           work
=======  ==============  ==================================================
L        ``lclk``        port registers, class check against the readies
FIFO     crossing        12 rows of 112 bits in flops, Gray pointers
C1       ``core_clk``    FIFO read register
C2       ``core_clk``    eight address-window and eight bus-range compares,
                         registered hit vectors
C3       ``core_clk``    egress pick, class, token or barrier
C4       ``core_clk``    posted words to the top (``enq_*``), non-posted
                         requests and completions into the wait queue
W        ``core_clk``    release from the scoreboard's departed tokens
F        ``core_clk``    fabric output register
=======  ==============  ==================================================

Every stage moves one descriptor per cycle. The only stall is
``enq_ready`` low while C4 holds a posted word, and it holds C1 to C4 in
order. The wait queue never refuses an entry, because the link side only
takes a non-posted request or completion when its class has credit.

Crossing FIFO
  The FIFO has 12 rows. Its pointers count modulo 24 in a Gray code and
  cross through two-flop synchronizers. The write side is the L stage's
  clock, and the read side loads C1. The round trip that the depth must
  cover is the write, two synchronizer flops and a phase on the core side,
  the read, two flops back and the registered ``link_ready``: up to 10
  cycles, and 7 link cycles were measured from a take until its row is
  seen free again. With 12 rows the link is never throttled by the
  crossing itself.

Link intake
  ``link_ready`` is high while the crossing FIFO has a free row, the
  descriptor in the port register counting as one. When the core side is
  held (``enq_ready`` low holds C1 to C4, and nothing more is read from the
  FIFO) the link still takes one descriptor per cycle until all 12 rows are
  taken. The ready falls after the take that fills the last row, and rises
  again only once the link side sees a row read. A port whose posted
  writes all go to one egress that is granted nothing therefore takes 146
  of them before its ready falls: 128 in the queue, 2 in its skid buffer
  (the pair's ``SB`` count then reads 130), one in each of C1 to C4 and 12
  in the FIFO. A stall keeps an empty stage empty, and a link clock slower
  than ``core_clk`` leaves C1 empty about once in 3,300 cycles at 300 ppm,
  so such a port may take one fewer.

Credits
  Each class has ``WAIT_DEPTH``/2 credits. The link side counts descriptors
  taken, and the core side counts entries freed, sent back as a Gray count.
  The free credit is the class's share less taken plus freed. After a
  reset of the link side alone, the core side sets its freed count to minus
  the number of entries of that class that it still holds, and keeps
  counting, so those entries stay counted and the credit is exact again
  once both sides open.

  The credit loop (ready, L, FIFO, synchronizers, C1 to C4, release,
  fabric, freed count back through two flops and the ready register) is
  about 14 cycles without a wait, measured in the partition's unit bench
  (8 credits gave 0.572 non-posted requests per link cycle). A class with
  C credits therefore sustains C/14 descriptors per cycle when nothing
  waits, and C/(14+w) when each entry waits w cycles for its barrier.

Decode
  The partition holds copies of the window and bus-range registers and of
  ``CTRL``, written through the ``cfg_*`` bus. Its own egress is
  ``STATION + port_index`` modulo 8. The route rule is in
  ``interface.rst``.

Tokens
  Eight 12-bit counters, one per egress, and for each the token of the last
  posted write and a valid bit. A posted write to E takes counter E and
  advances it. A non-posted request or completion to E takes the last
  token as its barrier, with the valid bit as barrier-valid. Counters move
  only when C3 moves to C4.

Wait queue
  ``WAIT_DEPTH`` entries, each with the descriptor, egress, barrier,
  released and an age order. An entry with no barrier is written
  released. Any other entry is released, and stays released, once the
  departed token for its egress is valid and
  ``(departed - barrier) mod 4096 < 2048``; barrier-valid is therefore not
  stored. The
  fabric output register takes, in each cycle, the oldest released entry
  whose class ready was high in the cycle before, leaving out the entry it
  offers in that cycle. An entry is freed only when the fabric takes it.
  Leaving out the offered entry costs nothing: if it was refused, its ready
  was low and its class is not chosen anyway.

Boundary
  Every partition output comes straight from a flop.

=================  ====  =====  ==========================================
port               dir   width  meaning
=================  ====  =====  ==========================================
``lclk``           in    1      link clock
``lrst_n``         in    1      link reset
``link_*``         both         link bus as at the top, without the number
``core_clk``       in    1      core clock
``core_rst_n``     in    1      core reset
``port_index``     in    2      tied to N at the top
``enq_valid``      out   1      a posted word is offered to the crossbar
``enq_egress``     out   3      its egress
``enq_word``       out   124    token in 123:112, descriptor in 111:0
``enq_ready``      in    1      registered skid room at the top
``fab_*``          both         fabric bus as at the top
``sb_dep_token``   in    96     departed token of egress E at 12E+11:12E
``sb_dep_valid``   in    8      departed token valid, one bit per egress
``cfg_valid``      in    1      a configuration word is written
``cfg_addr``       in    6      0 to 31 window word 4W+k (k: base low,
                                base high, limit low, limit high), 32 to
                                39 bus range W, 40 CTRL
``cfg_data``       in    32     the word as written over APB
``stat_desc``      out   1      one descriptor left C1 this cycle
``stat_miss``      out   1      one decode miss left C3 this cycle
``test_mode``      in    1      scan
``scan_en``        in    1      scan
``scan_in``        in    4      chain 0 on ``lclk``, 1 to 3 on ``core_clk``
``scan_out``       out   4      the same chains
=================  ====  =====  ==========================================

A transfer on ``enq_*`` happens in a cycle with ``enq_valid`` and
``enq_ready`` both high.

Top ``sitar_ord``
-----------------

Crossbar
  One block in the middle of the band holds four two-entry skid buffers
  (one per port, driving a registered ``enq_ready``), a round-robin arbiter
  per egress among the skid heads that target it, and the winners' word
  registers. The skid-to-arbiter-to-pop loop stays inside the block. An
  egress whose queue and pipeline hold 128 words is not granted. The
  winner's register adds the ingress number and both parity bits, flipping
  one when ``INJECT`` asks for it.

Posted queue E
  Two ``fakeregfile_128x64`` macros behind ``ord_sram_128x64`` (word bits
  63:0 in SRAM A, 127:64 in SRAM B), write and read pointers and a write
  stage beside the macros. The queue word is laid out as follows.

  ========  ===================================
  bits      contents
  ========  ===================================
  127       parity B over bits 126:64
  126:125   ingress port index
  124:113   token
  112:64    descriptor bits 111:63
  63        parity A over bits 62:0
  62:0      descriptor bits 62:0
  ========  ===================================

  The read address is the next head pointer (the head plus the grant
  register), so the macro output shows the head in every cycle in which
  the queue holds a word. A word counts toward ``sched_req`` from the
  cycle it enters the write stage, so its first grant reaches the grant
  register two edges after the word is written. The macro defines no
  result when it reads the address that it writes on the same edge, but
  such a read only ever shows a word that cannot yet be granted, and the
  next read shows it correctly. The plan's write-stage forwarding is
  therefore left out. Every cell of it would be unobservable logic.

Scheduler lane E
  ``sched_req[E]`` is a port register. A grant is captured in the grant
  register together with the request of the cycle before, and only a
  grant for a request counts. One cycle later the head select and the
  parity check load the descriptor-out registers. The lane asks in cycle
  t+1 when the words it holds, less the pop in progress and the requests of
  cycles t-1 and t, leave at least one.

Scoreboard
  For each ingress I and egress E: an 8-bit count of posted writes taken
  and not granted, and a 12-bit departed token with a valid bit. The count
  rises from partition I's enqueue flops with the top's ``enq_ready``, and
  falls on the grant register with the head word's ingress. The departed
  token steps on the same grant (0 for the first departure, then up by
  one), unless parity B failed. Both updates take one cycle. Each pair
  also holds the token that its next departure will carry, so a departure
  only loads registers and no adder follows the ingress read from the
  macro. The stored token is compared with the departed token a cycle
  later, off the macro path.

APB
  The bridge in ``pclk`` passes each transfer to ``core_clk`` by a request
  toggle and an acknowledge toggle, with the address, data and direction
  held steady in ``pclk`` registers while the toggle crosses. The core side
  performs the access and holds the read data steady until the acknowledge
  has crossed back. The registers live in ``core_clk``, and window writes
  are broadcast on ``cfg_*`` to the partitions.

Lane hold
  Release 1.1 adds ``LANE_HOLD`` (0x030) to the registers. Its eight bits
  are written and read like the other registers, reset with the
  synchronized core reset, and each one is AND-ed, inverted, into the next
  state of its lane's ``sched_req`` register. The request counting
  (``claims``), the grant register and the queue are unchanged, so a
  request made before the hold is still granted and a held lane keeps its
  words in order. The change is made on the routed 1.0 top, as described
  under "Release 1.1 ECO".

Findings of the ordering models
-------------------------------

The ordering rules were model-checked before the wait queue and scoreboard
were written (``models.rst`` gives the models, their sizes and what they
leave out). They settle the following points, which the design keeps.

* The modulo-4096 release compare is exact while the departed token seen
  by a partition trails a barrier by at most 2048 writes. At most 130
  writes of one port to one egress can be outstanding (two skid entries and
  128 queue words), so the compare is exact.
* The partition must see every departed token in turn. A register added
  on ``sb_dep_token`` later must add its cycles to the bound above.
* A shared credit pool deadlocks when the fabric blocks non-posted
  requests. Separate class credits drain.
* The request rule must count the request of cycle t-1, and the fabric
  output register must leave out the entry it offers, or a word is sent
  twice or a queue is popped empty.
* ``enq_ready`` is registered as "the skid has room after this edge", and
  a wait entry with no barrier is written already released.

A queue of three or more words, not counting the word being popped, is
requested in every cycle.

SRAM model
----------

The kit's model of ``fakeregfile_128x64`` has other ports than its LEF and
ORs each write into the old data, so the project uses its own model with
the LEF's pins: ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``,
``wmask_in[63:0]``, ``rclk``, ``ren_in``, ``raddr_in[6:0]``,
``rdata_out[63:0]``.

* On a rising ``wclk`` with ``wen_in`` high, each bit whose ``wmask_in``
  bit is high takes ``wdata_in``.
* On a rising ``rclk`` with ``ren_in`` high, ``rdata_out`` takes the word
  at ``raddr_in`` as it was before any write on the same edge.
* With ``ren_in`` low, ``rdata_out`` holds its value.
* A read of the address being written on the same edge gives X, so the
  design never uses it.
* Contents are X until written.

The wrapper ties ``wmask_in`` high and drives both clocks from one net.

Timing budget
-------------

Slow corner (SS, 0.63 V, 100 C), 1,000 ps, 30 ps setup uncertainty, 5%
derate, 10% on the macros, which have a typical view only. Figures on an
SRAM path are estimates.

===========================================================  ============
path                                                         estimate
===========================================================  ============
SRAM clock to ``rdata_out``                                  240 ps
head select, two 64-bit parity trees and the error flag      350 ps
wire to the descriptor-out register and setup                60 ps
skid head to arbiter to pop, inside the crossbar             650 ps
enqueue flop to partition pin to scoreboard count            350 ps
grant register across up to 150 um to the count              550 ps
departed token to wait-queue release                         650 ps
port register to output pin (``sched_*``)                    320 ps
===========================================================  ============

Clock offsets
-------------

Two register groups get planned clock offsets against the mean arrival of
the top's other ``core_clk`` registers at SS, each within 150 ps:

================  ==========================================  ========
group             members                                     plan
================  ==========================================  ========
SRAM clocks       ``rclk`` and ``wclk`` of the 16 macros      -80 ps
scoreboard        the 672 count and departed-token registers  +40 ps
================  ==========================================  ========

Each achieved offset must lie within 20 ps of its plan at SS, for every
member. Each SRAM's clock pins hang on a tap of their own, moved up the
balanced tree. The scoreboard's registers keep their planned latency
through the clock tree stage, and the tree builder builds it as skew,
balanced among the group. Each partition's ``core_clk`` pin leads by the
partition's own insertion delay, so that its registers line up with the
top's. Other registers are balanced to 80 ps within a level and 100 ps
across the hierarchy. The port registers of each interface are held
within 25 ps of their own mean by a branch of their own. Insertion delay
is at most 350 ps from a partition clock pin and 600 ps from the block's
pin. At FF the offsets shrink with the buffer delays that build them.

The values were first set from two trial placements, which measured the
worst setup slack on each side with a plan of -80 ps and +80 ps as ideal
latencies (``make offset-slack-sitar_ord``). The SRAM side kept -80 ps.
The scoreboard's two sides averaged 125 ps in and 78 ps out at +80 ps, so
it moved to +40 ps, which left about 85 and 118 ps and halved its hold
cost. Each offset costs hold at FF where a register or macro clocked
earlier feeds one clocked later.

The finished top was then analysed at the chosen offsets and at 0 ps
(``make offset-analysis-sitar_ord``; ``runs/2026-12-21-offsets.rst``). The
0 ps top was built from the same placement, which had been made with the
planned offsets as ideal latencies, through the clock tree, routing and
finish with ``SRAM_OFFSET=0`` and ``SCOREBOARD_OFFSET=0``. Setup is at SS,
hold at FF, in ps, after the flow's hold repair, and no endpoint fails in
either:

=============================  ===========  ===========  ===========  ===========
side                           setup,       setup,       hold,        hold,
                               planned      0 ps         planned      0 ps
=============================  ===========  ===========  ===========  ===========
into the SRAMs                 176.5        185.3        19.4         19.9
out of the SRAMs               34.8         21.5         112.5        164.2
into the scoreboard            34.8         21.5         17.9         15.4
out of the scoreboard          80.6         74.8         17.9         15.4
=============================  ===========  ===========  ===========  ===========

=============================  ====================  ====================
hold cells                     planned               0 ps
=============================  ====================  ====================
on the 16 SRAM interfaces      39, 2.8 um2           1,453, 123.9 um2
on the scoreboard's inputs     1,346, 120.1 um2      36, 2.8 um2
whole top                      3,800, 324.8 um2      2,705, 223.6 um2
share of the top's cell area   4.84%                 3.34%
=============================  ====================  ====================

Achieved offsets of the planned build, against the mean of the top's other
registers (338.6 ps at SS, 203.3 ps at FF):

==================  ========  ===========================  ===========================
group               plan      SS: mean, least to most      FF: mean, least to most
==================  ========  ===========================  ===========================
SRAM clocks         -80       -78.6, -86.0 to -67.7        -48.2, -55.0 to -41.1
scoreboard          +40       +41.6, +38.8 to +52.0        +24.7, +21.1 to +34.8
partition 0 to 3    -200      -197.8 to -185.5             -119.3 to -108.2
scheduler ports     0         +8.6, -5.3 to +20.5          +1.1, -7.4 to +12.9
APB ports           0         -0.1, -0.9 to +1.0           -0.1, -1.0 to +1.1
==================  ========  ===========================  ===========================

Both values stand. The requirements expected the SRAM offset to cost hold
at FF on the 16 macro interfaces, but with this SRAM model it saves hold:
the macros' inputs need more hold than the registers that drive them, and
an early macro clock gives it. At 0 ps the same interfaces took 1,453
hold cells. The scoreboard's +40 ps costs 1,310 hold cells (117 um2, 1.7%
of the top's cell area) on its inputs. Together the two offsets add 13 ps
of setup slack on the tightest loop, the SRAMs' read data into the
scoreboard. Without either offset that loop still closes at 21.5 ps, so
the offsets are margin, not a condition of closure. The SRAM figures rest
on a typical-only view.

Floorplan
---------

The plan's estimate (4,800 flops a partition, 3,850 um2 of partition cells,
a 292 x 146 um die) was redone from the synthesis at full size. The
partition has 7,505 flops at 30 wait entries, and the top 7,106.

====================================================  =====================
item                                                  from the netlists
====================================================  =====================
partition core at 58%                                 69.8 x 103.1 um
partition die                                         72.0 x 105.3 um
top cells after the scan swap                         4,565 um2
SRAMs with their 2 um halos                           7,040 um2
band above the partitions, cells at 52% of its rows   50.2 um
strip of rows under the partitions                    6.48 um
die, 2:1                                              332.6 x 166.3 um
====================================================  =====================

The top's 52% counts its cells over the band's rows outside the SRAMs and
their halos, as the plan reckons it. The four partitions sit side by side
on the south edge with channels of 4 um (12 um at most), above a strip of
rows for the link ports' buffers and the link clocks' buffers. Their link pins face south and every other pin
faces north. The top is the band above them. The macros stand upright
(33.6 um tall, pins on M4 along one long edge). The eight queue pairs sit
along the north edge under their scheduler lanes' pins, each pair mirrored
so that both pin edges face the queue logic between them, with 2 um halos.
The crossbar is one module, placed by timing without a region: a region
for its arbitration loop was tried and cost slack once setup repair ran at
placement. The APB pins are on the west edge. Partitions route on M1 to
M5 and the top on M1 to M7. The partition's width is set so that four of
them fill the south edge of the top.

The link budgets count from the mean clock arrival at the partitions' link
registers, as every port budget does. At the top those registers lie
inside the partitions' timing views, so the top's constraints refer each
link bus to the partition's ``lclk`` pin and add the partition's mean
insertion delay behind it, which the view writer records for each corner
(80.5 ps at FF and 138.5 ps at SS). Each partition's clock pin is clocked
ahead of the top's registers by the partition's own ``core_clk`` insertion
delay (199.7 ps at the slow corner), so that the registers of both levels
line up.

Static IR drop is limited to 3% per rail, shared as 1% in the partition and
2% at the top. Each SRAM counts 3 mW. The top's M5 straps stand 5.4 um
apart, which left an SRAM 8.36 um wide with one or two pairs over its M4
supply bars and 14.5 mV of drop (2.07%). Each SRAM therefore has M5 straps
of its own every 1.08 um, joined to the M6 straps above.

Release 1.1 ECO
---------------

The lane hold is added to the routed top of release 1.0, whose RTL and
scripts stay as they are. ``make`` applies ``eco/lane_hold_rtl.patch`` and
``eco/lane_hold_bench.patch`` to a copy of the RTL, model and bench in
``build/eco/src`` and synthesizes the patched top as the reference of the
equivalence check. ``flow/stage_lane_hold.tcl`` then opens the finished
1.0 database and applies ``flow/sitar_ord/lane_hold.tcl``, which works at
the inputs of the registers that change. Copying their whole fan-in cones
would have duplicated the parity tree of SRAM B and put 512 loads on the
SRAM-to-scoreboard loop, so only these cells are added:

* an AND with the inverted hold before each lane's ``sched_req`` register
  (8 cells);
* an OR of the hold bit, read at 0x030, before ``read_data[7:0]``, and
  an AND that takes 0x030 out of ``read_error`` (17 cells);
* the eight ``LANE_HOLD`` registers, scan flops beside the ``read_data``
  bits, with their next state and reset (24 cells);
* the decode of 0x030 and the access strobe, rebuilt from the bridge's
  registers, with the synchronized core reset from the synchronizer's
  flop and the inverted ``test_mode`` beside it (15 cells).

Every 1.0 cell is held in place and every 1.0 net but those whose pins
changed is kept out of the repairs. The new cells are placed in the gaps
that the fill leaves, routed incrementally, repaired, and the rows are
filled again. The new registers are clocked from the leaf that drives the
``read_data`` bit beside them and sit on scan chain 1 ahead of
``read_error``. Sign-off's frozen check compares the result with the 1.0
DEF. The figures are in ``runs/2026-12-21-lane-hold.rst``.

Release 1.2 spare cells
-----------------------

Both levels carry islands of spare cells, so that a small later change can
be made in the metal layers alone. The spares are the one exception to the
rule that every cell serves the function: they are connected to nothing
but tie cells, their outputs are open, and they hold no logic or state of
the design. The scan rule that every flop is on a chain in scan shift
applies to every flop that holds state. An unclaimed spare flop sits off
the chains and off the clock tree, and a change that claims one clocks it
and stitches it into a chain in the same change.

The mix is taken from release 1.1's lane hold, counting its repeaters as
well as its logic. Of its 212 cells, 8 were registers beside ``read_data``,
56 were gates, and 148 were repair buffers, 86 of them on the eight hold
nets that cross about 300 um of the band, about one every 27 um. So the
islands hold:

=====================  ====================================================
island                 cells
=====================  ====================================================
every island           per flop group of two flops: 2 ``SDFHx1``, 2
                       ``AO22x1`` (a load enable each), 2 ``NOR2x1``, 1
                       ``NAND2x1``, 1 ``INVx1``; once per island: 1
                       ``NAND2x1``, 1 ``INVx1``, 1 ``AND2x2``, 1 ``OR2x2``,
                       1 ``AO21x1``, 1 ``OA21x2``; and its buffers
                       (``BUFx2``)
top, ordinary          1 group, 2 buffers (16 cells)
top, band              1 group, 8 buffers (22 cells), every 24 um at most
                       along the band under the SRAMs
top, register block    4 groups (8 flops), 4 buffers (42 cells)
partition              2 groups (4 flops), 2 buffers (24 cells), in a grid
                       of 4 columns and 6 rows
=====================  ====================================================

Every cell is RVT, as the chains' flops are, and every spare cell has a
``TIELOx1`` of its own beside it that ties all of its inputs low, clock,
data, scan input and scan enable of a flop included. One tie cell per cell
keeps the tie wires inside the pair, so that they add no coupling to the
wires of the start that would move its timing views. The ties count among
the cells added and not in the area share.

==========================  ============  ============
figure                      partition     top
==========================  ============  ============
islands                     24            54
spare cells, ties aside     576           980
tie cells                   576           980
spare flops                 96            114
spare buffers               48            200
spare area, ties aside      77.68 um2     115.31 um2
share of the cell area      1.63%         1.71%
farthest logic cell         28.6 um       27.6 um
==========================  ============  ============

The share is taken against the standard-cell area of each level in
``runs/signoff.csv`` (4,757 um2 in the partition, 6,738 um2 in the top) and
must lie between 1% and 3%. Every logic cell must lie within 30 um of an
island's centre, counted as the sum of the x and y distances, with the
island's centre at the mean of its cells' centres, ties aside.
``make spares-LEVEL`` measures both on the finished layout.

The islands follow the data flow where cells are dense. At the top they
stand along the band (15), at the register block (the cluster of eight
flops), in the queue logic between the SRAM pairs, at the scoreboard and
the scheduler lane registers, in the strip under the partitions and in
the side columns beside the partitions on the west (APB) and east (test
pins) edges. The band's islands and the register cluster are set first,
and the rest where the most cells are still out of reach. In the partition
the grid covers each of its parts.

A change of the lane hold's kind is served. Its 48 gates in the west
column come to about 62 in two-input form (an XOR is four NAND2, a
four-input AND a tree of NAND2 and NOR2). The register cluster gives the
eight flops, their eight load enables and 22 more gates, and the four
islands next to it along the west column (``r1c0``, ``r1c1``, ``r2c0`` and
``r4c0``, from y = 43 to 102 um) give 48 more. Its eight ANDs before the
``sched_req`` registers find an AND2 in each band island, and the band
gives a buffer for each of eight nets every 25.4 um at most. Every other
island has two buffers for hold repair near its endpoints. A spare input
that a change leaves unused stays on its tie cell.

Each spare is named ``spare_rRcC_CELL``, with R the island's row counted
from the south and C its column counted from the west in that row, so that
a change finds them by query (``spare_r5c*`` is the band row at the top).
The list with cell and place is ``LEVEL_spares.txt`` among the views. No
mark is stored on the spares, since DEF doesn't carry one and a
``dont_touch`` cell can't be reconnected. Every later change stage marks
``spare_*`` ``dont_touch`` before its repairs and clears the mark on the
spares that it claims before it reconnects them.

The spares are added as stages of their own on the released databases,
``flow/stage_spares.tcl`` with the islands of ``flow/LEVEL/spares.tcl``:
the routed 1.0 partition, and the routed 1.1 top with the 1.2 partition's
views. Each stage takes the fill out, places the islands in the gaps with
every cell of the start fixed, and routes the tie nets in a session read
from the DEF in which every other net is held as special wiring. The
routed tie nets are then copied into the start's DEF, the rows are filled
again, and the stage writes GDS, netlist, extraction and views. No cell of
the start moves, changes size or is removed, and the clock tree is as it
was.

In the partition every island found a place clear of the M1 and M2 wires
of the start, so no net of 1.0 changed and its views equal 1.0's within
0.5 ps (``make compare-partition-views``). At the top, the band's rows
between x = 60 and 320 um are covered by M2 wires, with less than 8 um of
clear row in any 20 um of band. The 23 islands that found no clear place
within 4 um of their targets go into the gaps between cells, and the
stage names the 916 nets whose M1 or M2 wires pass over them. Only those
are routed again, with the tie nets, and the wires of the clock trunks,
which have a rule of double spacing, are held with that spacing. No
clock net is among them, since the stage keeps every island off the
clock wires.

Release 1.3 saturating miss counts
----------------------------------

In release 1.3 each ``MISS_COUNT`` stops at 0xFFFF instead of wrapping
(``interface.rst``, APB registers). The change is made in the metal and
via layers of the routed 1.2 top with its spare cells. The partition is
that of release 1.2.

The count still steps by ``miss_step``, which is ``miss_event`` while the
count is below 0xFFFF. The incrementer of 1.2 stays, and the loads of each
``miss_event`` register move onto the inverted step. A gate on the D input
of ``miss_event`` instead would test the count a cycle early, and from
0xFFFE two misses in a row would still wrap it.

The test for 0xFFFF is split over two cycles. A flag register
``miss_upper[N]`` takes the AND of bits 15 to 1 of the count in each
cycle, and the count is full when the flag and bit 0 are both set. A count
steps by at most one per cycle, so a count whose upper bits were all set a
cycle ago lies at 0xFFFE or 0xFFFF, or has just been reset to 0, and bit 0
tells 0xFFFF apart. A count is 0 in the cycle after a reset, so the flag
needs no reset of its own. The whole AND then has a cycle to reach the
flag, and the ripple incrementer sees one OR more than in 1.2 on its
first stage. A direct 16-bit AND built from the spares put four x1 gates
and their long wires in front of the incrementer, whose counters had 148
to 288 ps of setup slack at SS in 1.2, and missed by up to 236 ps in a
routed trial (``runs/2026-12-22-saturate.rst``).

Each counter takes 16 logic spares and one spare flop:

=====================  =======================================================
function               spares
=====================  =======================================================
inverted step          one OR beside the event's loads: ``OR2x2``, an
                       ``AO21x1`` with A1 and A2 joined, or an ``AO22x1`` with
                       each pair joined, of the event's inverted output and
                       the full signal
full                   one ``NOR2x1`` of the flag's and bit 0's inverted
                       outputs
flag                   one ``SDFHx1``, clocked from a leaf of ``core_clk``
                       in no offset group and stitched into that leaf's
                       scan chain
AND of bits 15 to 1    14 two-input gates in groups of up to four bits:
                       ``NAND2x1`` or ``OR2x2`` pairs into a ``NOR2x1``, or
                       ``NOR2x1`` or AND pairs into an AND, where an AND is
                       an ``AND2x2``, an ``AO22x1`` taking A AND B twice,
                       an ``OA21x2`` with A1 and A2 joined, or an
                       ``AO21x1`` with B tied low
=====================  =======================================================

Every flop gives only QN, so each gate takes the count bits in the
polarity it needs, either straight from a register or from an inverter
or buffer of the start that already carries the bit. The stage chooses
each spare by an estimate of its arrival, counting the cells' delays and
the loads of their wires, and the tightest counter first. The flag flops
have a whole cycle, so their trees may reach islands up to 75 um away.
The RTL of release 1.3 holds the flag register too, so that ``equiv``
and ``rtl`` compare the layout with it register by register.

Release 1.4 speed grade
-----------------------

Release 1.4 is the switch's faster bin. It runs ``core_clk`` at 1.05 GHz
(0.952 ns) from the same PLL, with the function of release 1.3, and lays
both levels out anew. The link clocks stay at their PHYs' 1.0 GHz
±300 ppm, ``pclk`` at 100 MHz and scan shift at 100 MHz, so the grade is
the same block with a faster core clock. Release 1.3 stays the 1.0 GHz
part.

==============================  ====================  ====================
item                            1.0 GHz (1.3)         grade (1.4)
==============================  ====================  ====================
``core_clk`` period, ``func``   1,000 ps              952 ps
setup and hold uncertainty      30 ps, 8 ps           30 ps, 8 ps
link clocks in the SDC          999.7 ps              999.7 ps
``pclk``, ``shift`` clocks      10 ns                 10 ns
scheduler ports, inside         350 ps                302 ps
fabric bus, inside              500 ps                452 ps
link and APB budgets            400 ps, 4.5 ns        400 ps, 4.5 ns
==============================  ====================  ====================

Setup uncertainty stays 30 ps, the least that the locked limits allow,
which is above 3% of 0.952 ns (28.6 ps). The budgets outside the block,
the fixed latencies in cycles, the throughput per core cycle and every
other target of this specification hold at the grade. The outlines,
ports, pins and pin order are those of the 1.2 partition and the 1.3 top,
so the grade drops into the same station floorplan. Each level has its
own functional constraints (``constraints/LEVEL_grade_func.sdc``) and
settings (``flow/LEVEL/grade.tcl``), which the flow reads over the
level's own, and its own sign-off configuration
(``signoff/LEVEL_grade.toml``). The shift constraints are those of 1.0.

The RTL is that of release 1.3, unchanged, so both levels start from the
1.3 netlists and the starting utilization stays that of 1.3. No report
called for an RTL change: every class of the gap closed in the layout.
The last path to close was a scheduler data output, 1.6 ps short in flat
timing at SS on an earlier layout, because flat timing counts the
output budgets from the mean clock arrival over the partitions' registers
as well. The top's finish stage now swaps the data paths to the scheduler
outputs that lie within 35 ps of their budget to SLVT, and flat timing
meets setup with +8.1 ps (``runs/2026-12-22-grade-closure.rst``).
The offset plan stays that of 1.3, -80 ps on the SRAM group and +40 ps on
the scoreboard group: a trial at -105 ps missed the routed top by 14.9 ps
and landed the SRAM group at -93.6 ps with a spread of 44 ps.

Partition budgets at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets count from the mean clock arrival at its
port registers, like every port budget. Each is the station's budget at
the die pin, or the top's share of a path that ends inside the top band,
plus the top's wire and buffers to the partition pin at about 1 ps per um
of repeated wire at SS. The 48 ps that the grade takes from the period
are shared between the levels where both have logic on the path:

==================  =======  =======  ===============================================
pin                 1.3      grade    derivation at the grade
==================  =======  =======  ===============================================
``link_*``          430 ps   430 ps   400 at the pin + 30 for the port buffer and
                                      the few um to the south edge, on ``lclk``
``fab_*``           600 ps   600 ps   500 at the pin + 80 for about 55 um to the
                                      north pins + 20 of skew between the levels,
                                      so the partition keeps 322 ps, 48 ps less
``enq_*``,          800 ps   776 ps   the top keeps 776 for up to 150 um to the
``stat_*``                            crossbar and counters (24 ps less), which
                                      leaves the partition 146 ps for clock to
                                      output and the pin buffer (24 ps less)
``enq_ready``       300 ps   276 ps   70 clock to output of the skid register +
                                      150 um + 56 margin (24 ps less), so the
                                      partition keeps 646 ps (24 ps less)
``sb_dep_*``        350 ps   310 ps   40 scoreboard offset + 70 clock to output +
                                      150 um + 50 margin; 1.3 counted the 80 ps
                                      offset of the first plan where +40 ps was
                                      built, so the partition keeps 612 ps, 8 ps
                                      less than in 1.3
``cfg_*``,          500 ps   476 ps   70 clock to output + 290 um from the west end
``port_index``                        of the band + 116 margin (24 ps less), so the
                                      partition keeps 446 ps (24 ps less)
``scan_*``          500 ps   476 ps   half a period; the ports carry nothing in
                                      ``func``
==================  =======  =======  ===============================================

The fabric bus leaves the top without another stage, so the top's share
(the wire to the north pins and the skew between the levels) can't shrink,
and the partition takes the whole 48 ps there.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

On the grade's final layouts (``runs/2026-12-22-grade-closure.rst``):

- The top's worst setup path, +12.1 ps at SS, runs from a crossbar skid's
  pointer register through the skid's word select into
  ``u_xbar.push_word``, the 512-bit word register of the crossbar. Flat
  timing meets the same class with +7.3 ps. The SRAM read into the
  scoreboard, the loop that the offsets serve, keeps +29.8 ps.
- The partition's worst setup path, +20.2 ps, is the fabric ready input
  ``fab_cpl_ready`` into the fabric bus register, within the 600 ps
  budget of ``fab_*``.
- Hold is thinnest at the top's scheduler port registers: +4.6 ps at FF on
  a scan shift path between two ``sched_data`` registers, which the finish
  stage made SLVT to meet the output budgets in flat timing.

A faster grade would most likely first meet the crossbar's word select,
which only an RTL change (the select decoded a cycle early, or split over
two cycles, which moves a fixed latency) would relieve, and would need a
hold repair after the finish stage's swaps. Neither was tried.
