Sitar-ORD interface
===================

Sitar-ORD orders the peer-to-peer traffic of one four-port station of a
PCIe Gen5 switch. Each port hands over TLP descriptors from its data link
layer. Posted writes leave through eight per-egress queues to the fabric
scheduler. Non-posted requests and completions leave on the port's own
fabric bus once every earlier posted write from that port to the same
egress has left. This document gives what you see at the pins of
``sitar_ord`` and of its partition ``ord_port``, and the APB registers.
Everything a testbench needs to check the block is stated here once.

Descriptor
----------

A descriptor is 112 bits wide on every bus.

=========  =========  =========================================================
bits       field      meaning
=========  =========  =========================================================
111:110    class      00 posted, 01 non-posted, 10 completion, 11 non-posted
109        id_routed  1 routes by bus number, 0 by address
108        has_data   carried through, not interpreted
107:44     address    64-bit address; for ID routing, bits 15:8 are the bus
43:28      req_id     requester ID, carried through
27:18      tag        carried through
17:8       length     length in DW, carried through
7:0        payload    payload pointer into the ingress port's buffer
=========  =========  =========================================================

Class 11 is reserved by the data link layer and is handled exactly as a
non-posted request. Examples: a memory write is ``0001``, a memory read
``0100``, a configuration read ``0110``, a completion with data ``1011``.

Ports of ``sitar_ord``
----------------------

Every port is timed against the clock at its port registers. N runs from 0
to 3, E from 0 to 7.

=======================  ====  =====  ==========  ===========================
port                     dir   width  clock       purpose
=======================  ====  =====  ==========  ===========================
``core_clk``             in    1                  core clock, 1.0 GHz
``core_rst_n``           in    1      async       core reset, active low
``lclkN``                in    1                  link clock of port N
``lrstN_n``              in    1      async       link reset of port N
``linkN_valid``          in    1      ``lclkN``   a descriptor is presented
``linkN_data``           in    112    ``lclkN``   the descriptor
``linkN_ready``          out   1      ``lclkN``   the crossing FIFO has room
``linkN_np_ready``       out   1      ``lclkN``   non-posted credit available
``linkN_cpl_ready``      out   1      ``lclkN``   completion credit available
``fabN_valid``           out   1      core_clk    a descriptor is offered
``fabN_data``            out   112    core_clk    the descriptor
``fabN_np_ready``        in    1      core_clk    fabric takes non-posted
``fabN_cpl_ready``       in    1      core_clk    fabric takes completions
``sched_req``            out   8      core_clk    lane E asks for one grant
``sched_gnt``            in    8      core_clk    lane E is granted
``sched_valid``          out   8      core_clk    lane E carries a descriptor
``sched_data``           out   896    core_clk    lane E at bits 112E+111:112E
``sched_src``            out   24     core_clk    ingress switch port, 3E+2:3E
``sched_perr``           out   8      core_clk    lane E descriptor parity error
``pclk``                 in    1                  APB clock, 100 MHz
``prst_n``               in    1      async       APB reset
``apb_psel`` ...         in           pclk        APB requester signals
``apb_prdata``           out   32     pclk        read data
``apb_pready``           out   1      pclk        end of the access phase
``apb_pslverr``          out   1      pclk        the transfer had no effect
``test_mode``            in    1      static      1 in scan modes
``scan_en``              in    1      shift       shift enable
``scan_in``              in    20     shift       chain inputs
``scan_out``             out   20     shift       chain outputs
=======================  ====  =====  ==========  ===========================

The APB inputs are ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]`` and ``apb_pwdata[31:0]``.

Input and output budgets, referred to the mean clock arrival at the port
registers:

================  ================  ===========
interface         clock             budget
================  ================  ===========
link N            ``lclkN``         400 ps
fabric bus N      ``core_clk``      500 ps
scheduler         ``core_clk``      650 ps
APB               ``pclk``          4.5 ns
scan              each shift clock  4 ns
================  ================  ===========

Link bus
--------

The link bus of port N runs on ``lclkN``. In every cycle in which
``linkN_valid`` is high, the presented descriptor is taken when
``linkN_ready`` is high and, for a non-posted request, ``linkN_np_ready`` is
high, or for a completion, ``linkN_cpl_ready`` is high. Posted writes need
only ``linkN_ready``. When a descriptor is not taken, nothing is recorded,
and the data link layer may present the same or another descriptor in the
next cycle. Descriptors are taken in the order in which they are taken on
the bus; no later step reorders two descriptors of one port unless this
document says so below.

The readies are registered. ``linkN_ready`` stays high as long as the
crossing FIFO can take a descriptor in every cycle. ``linkN_np_ready`` is
high while fewer non-posted requests are held by the port than its
non-posted credit (``WAIT_DEPTH``/2, which is 15), counting a
request from the cycle it is taken until at most 5 link cycles after it
transfers on the fabric bus.
``linkN_cpl_ready`` does the same for completions. A class without credit
never blocks the other class or posted writes.

Fabric bus
----------

The fabric bus of port N runs on ``core_clk`` and carries the port's
non-posted requests and completions. In a cycle in which ``fabN_valid`` is
high, the descriptor transfers if the ready of its class (``fabN_np_ready``
for classes 01 and 11, ``fabN_cpl_ready`` for 10) is high in that cycle.
Otherwise it is not transferred, stays held in the port, and may be offered
again later. The port may offer a different descriptor in the next cycle.

The port chooses what to offer in cycle t+1 from the readies it saw in
cycle t, so the fabric must keep to this rule: each class ready rises
without waiting for ``fabN_valid``, and once high it stays high until a
descriptor of that class transfers. A fabric that raises a ready only in
reply to ``fabN_valid``, or pulses it, can hold a descriptor back for ever.

A descriptor that waits for a posted write is released once that write has
left (below). Among released descriptors of the classes whose ready was
high, the oldest is offered first, whatever its class. Two descriptors of
the same class and egress leave in the order in which they were taken on
the link. A completion passes a non-posted request, or a request a
completion, only when the older one is not yet released or its class was
not ready, as PCIe allows.

Ordering rule
-------------

A non-posted request or completion from port N to egress E is held until
every posted write that port N took earlier, and that was routed to egress
E, has left on the scheduler bus. At the pins the held descriptor appears on
``fabN_data`` at least one cycle after the last of those writes appeared on
``sched_data``. Descriptors with no earlier posted write to their egress
since the last core reset are not held.

Scheduler bus
-------------

Each egress E has one lane. ``sched_req[E]`` high in cycle t asks for
exactly one grant. The scheduler may answer it only with ``sched_gnt[E]``
high in cycle t+1. A request not granted in cycle t+1 lapses. The block
counts a lapsed request as not granted and may ask again. A grant in a
cycle that follows a cycle with ``sched_req[E]`` low is a protocol error:
it is ignored and sets ``GNT_ERR[E]`` in ``STATUS``.

A grant in cycle t+1 puts the granted descriptor on the lane in cycle t+3:
``sched_valid[E]`` is high for that one cycle, with the descriptor on lane E
of ``sched_data``, the ingress switch port on lane E of ``sched_src`` and
the parity result on ``sched_perr[E]``. Grant to descriptor is therefore two
cycles. ``sched_src`` is formed when the descriptor leaves its queue, from
``STATION`` as it is in cycle t+2, so a ``CTRL`` write also applies to
descriptors queued before it. A lane can be granted in every cycle, and
each queue delivers its descriptors in the order in which they entered it.

``sched_req[E]`` is high in cycle t only if queue E holds a descriptor for
it after every earlier grant, including those that may still arrive for
requests of cycle t-1.

The scheduler must grant a lane that keeps asking within a bounded time,
whatever the cycles in which it asks. A lane whose queue holds one
descriptor asks in only one of every three cycles, and a lane with two
descriptors in two of every three, so a scheduler that grants a lane only
in fixed slots may never grant it.

Lane hold
---------

Bit E of ``LANE_HOLD`` stops lane E from asking for grants, for example
while the far side of the fabric retrains, without a core reset and
without losing or reordering a descriptor. The hold takes effect N = 0
core cycles after the end of the APB write that sets the bit (the
``pclk`` edge at which ``apb_pready`` ends it): in every core cycle that
begins at or after that edge, and for as long as the bit is 1,
``sched_req[E]`` is low. The core side performs a write before it
acknowledges it, so the lane may stop asking some cycles before the write
ends. Clearing the bit takes effect in the same way, and the lane may ask
again before the clearing write ends. From the end of the clearing write
it asks by the rules above, unless ``FATAL[E]`` has stopped it, which only
a core reset ends.

A request that was made before the hold took effect is still honoured: a
grant in the cycle after it delivers its descriptor two cycles later, as
for any request. A grant that follows a cycle with ``sched_req[E]`` low is
a protocol error that sets ``GNT_ERR[E]``, whether the lane is held or
not.

Nothing else changes while a lane is held. Posted writes keep entering
queue E. Once it is full, every port that has a posted write for E waits,
on all of its egresses, as for any full queue, and through those ports the
lanes that they feed get no new writes. Non-posted requests and
completions that wait for a port's writes to E stay held and keep the
port's credits, so the port's ``linkN_np_ready`` and ``linkN_cpl_ready``
fall once its credits are used up. A port that never writes to E runs on.
Queue order, tokens, the scoreboard, ``SB`` and the other registers behave
as without the hold.

A core reset clears every hold, so software must set ``LANE_HOLD`` again
after one. ``prst_n`` keeps it, as it keeps every register.

Posted queues
-------------

Posted writes are routed to queue E of their egress through a 4-to-8
crossbar. Each queue holds 128 descriptors. Writes of one port to one
egress stay in order. Writes of different ports to one egress are
interleaved by a round-robin arbiter. When a queue is full the ports that
write to it wait, and because each port has one path into the crossbar, a
full queue also holds back that port's writes to other egresses.

A word read from a queue carries two even-parity bits: parity A over
descriptor bits 62:0 and parity B over descriptor bits 111:63, the token and
the ingress number. A parity A error sets ``sched_perr[E]`` with the
descriptor and sets ``PERR_A[E]``. A parity B error sets ``sched_perr[E]``,
``PERR_B[E]`` and ``FATAL[E]``. The ingress of that word is unknown, so the
scoreboard is not stepped and the word stays counted in ``SB`` until the
next core reset. ``sched_req[E]`` is low from the cycle in which
``sched_perr[E]`` shows the error, and the lane asks for nothing more until
the next core reset. Grants for requests already made are still served. Since
the departure is not counted, no held request waits for the wrong write.

Ordering tokens
---------------

Each port tags its posted writes with a 12-bit token per egress. The first
posted write from a port to egress E after a core reset carries token 0,
the next 1, and so on modulo 4096. A non-posted request or completion to E
records the token of the last posted write to E as its barrier. The
scoreboard counts departures per ingress and egress, and a held
descriptor is released when the departed token of its port and egress is
at or after its barrier, compared modulo 4096. The stored token of a
departing write is compared with the scoreboard's count, and a difference
sets ``TOKEN_ERR[E]`` without changing the order.

Routing
-------

An address-routed descriptor hits window W when the window is enabled and
``base[W] <= address[63:20] <= limit[W]``. An ID-routed descriptor hits bus
range W when the range is enabled and ``bus_base[W] <= address[15:8] <=
bus_limit[W]``. The lowest W that hits gives egress W. A miss, or a lowest
hit that is the port's own egress (``STATION + N`` modulo 8), goes to the
``DEFAULT`` egress and counts in ``MISS_COUNT``.

Posted writes go to the posted queue of their egress. Non-posted requests
and completions leave on the ingress port's fabric bus.

APB registers
-------------

APB transfers take at least two wait states. ``apb_prdata`` is defined
only in the cycle in which ``apb_pready`` ends a read. Unlisted addresses
read 0, ignore writes and answer with ``apb_pslverr``. Reserved bits read
0.

===========  ==============  ======  ====================================
address      name            access  bits
===========  ==============  ======  ====================================
0x000        CTRL            RW      2:0 STATION, first egress of this
                                     station; 6:4 DEFAULT egress
0x004        INJECT          RW      0 INJ_A, 1 INJ_B, 6:4 EGRESS. Each
                                     set bit flips that parity bit of the
                                     next word written to queue EGRESS,
                                     then clears
0x008        STATUS          W1C     7:0 PERR_A, 15:8 PERR_B, 23:16
                                     GNT_ERR, 31:24 TOKEN_ERR, one bit
                                     per lane
0x00C        FATAL           RO      7:0 lane stopped after PERR_B
0x010+4N     MISS_COUNT N    RO      15:0 decode misses of port N,
                                     saturating at 0xFFFF
0x020+4N     DESC_COUNT N    RO      31:0 descriptors of port N that
                                     entered its core pipeline (C1),
                                     wrapping
0x030        LANE_HOLD       RW      7:0 one bit per lane E; 1 holds
                                     ``sched_req[E]`` low (Lane hold)
0x100+16W    WIN_BASE_LO W   RW      31:0 base address bits 51:20
0x104+16W    WIN_BASE_HI W   RW      11:0 base address bits 63:52;
                                     31 enable
0x108+16W    WIN_LIMIT_LO W  RW      31:0 limit address bits 51:20
0x10C+16W    WIN_LIMIT_HI W  RW      11:0 limit address bits 63:52
0x180+4W     BUS_RANGE W     RW      7:0 base bus; 15:8 limit bus;
                                     31 enable
0x200+4K     SB K            RO      K = 8N+E. 7:0 posted writes from
                                     port N to E taken into the
                                     crossbar's skid and not yet
                                     granted; 27:16 departed token;
                                     31 departed token valid
===========  ==============  ======  ====================================

``LANE_HOLD`` is new in release 1.1. In release 1.0, address 0x030 is
unlisted. ``MISS_COUNT`` saturates from release 1.3 on: a decode miss that
finds the count at 0xFFFF leaves it there, and only ``core_rst_n`` clears
it, after which it counts from 0 again. ``prst_n`` and ``lrstN_n`` leave
the counts as they are. In releases 1.0 to 1.2 the count wraps from 0xFFFF
to 0. ``DESC_COUNT`` wraps in every release.

Every register resets to 0 with ``core_rst_n``. A status bit that is set
and written with 1 in the same cycle stays set. A window write reaches the
ports within four core cycles of the end of its APB transfer. Descriptors
already past the window compare keep their old route.

Resets
------

Each clock domain has its own reset. A reset input may be asserted at any
time and must stay low for at least 16 cycles of every clock it reaches
(16 ``pclk`` cycles for ``core_rst_n`` and ``prst_n``, 16 link cycles for
``lrstN_n``). ``lclkN`` must run while ``lrstN_n`` is high and for at least
16 cycles before it rises. ``core_clk`` and ``pclk`` always run.

A reset of either side of a crossing closes both sides, and no port takes a
transfer while the logic behind it is in reset. The link readies of port N
fall within 400 ps of the fall of ``lrstN_n`` and within 600 ps of the
fall of ``core_rst_n`` at SS, so a reset that falls at least that long
plus the 400 ps link budget before an ``lclkN`` edge has them low at that
edge. ``apb_pready`` and ``apb_pslverr`` fall within 1 ns of the fall of
``prst_n``. A transfer can still complete at an edge closer to the fall.

========================  ===================================================
reset alone               what happens
========================  ===================================================
``lrstN_n``               Port N's crossing FIFO is emptied on both sides, and
                          the descriptors in it are lost. The link readies of
                          port N are low until both sides are out of reset.
                          Descriptors already read out of the FIFO finish
                          normally, and the credits held by them stay
                          counted. Other ports are not affected.
``core_rst_n``            Every core register, the posted queues' pointers,
                          the scoreboard and the core side of every crossing
                          are reset, and the link sides of all four FIFOs
                          are emptied, so no descriptor is replayed. All
                          link readies, ``fabN_valid``, ``sched_req`` and
                          ``sched_valid`` are low. APB transfers are
                          answered with ``apb_pslverr``.
``prst_n``                The APB bridge is reset. A transfer in progress is
                          lost and none is invented or repeated. A lost
                          write may or may not have been done. The
                          registers keep their values.
========================  ===================================================

After a reset is released, the crossing stays closed for a few cycles while
both sides see the release: the link readies rise within 16 link cycles,
and after ``core_rst_n`` or ``prst_n`` APB transfers are answered with
``apb_pslverr`` for up to 8 ``pclk`` cycles. An APB transfer answered with ``apb_pslverr`` has no effect, with
one exception: a requester that is not reset with ``prst_n`` and holds an
access phase through a ``prst_n`` pulse gets ``apb_pslverr`` after the
release, although its write may already have been done. Writes to read-only registers are
ignored without an error, and an address whose bits 1:0 are not 0 is
unmapped.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, every clock pin is driven
at 100 MHz, every flop is on one of the chains and every clock gate is open.
Each chain holds the flops of one clock domain. ``test_mode`` also holds the
synchronized resets inactive. Chains 0 to 3 are the top's own (0 on
``pclk``, 1 to 3 on ``core_clk``), and chains 4+4N to 7+4N are port N's
(4+4N on ``lclkN``, the other three on ``core_clk``). In functional mode both
``test_mode`` and ``scan_en`` must be 0.
