Ordering models
===============

The ordering rule of Sitar-ORD is model-checked with two Murphi models in
``model/murphi``. The message model (``order_messages.m``) follows
descriptors through a port, the posted queues, the scoreboard and the
fabric bus as messages that arrive in any order the design allows. The
cycle model (``order_cycle.m``) steps C3, C4, the token table, the wait
queue, the fabric output register, the crossbar skid, one scheduler lane
with its posted queue, and the scoreboard, one ``core_clk`` cycle per rule.
Both follow the Sitar-ORD interface (Fabric bus, Ordering rule, Scheduler
bus, Posted queues, Ordering tokens) and the Sitar-ORD specification
(Partition ``ord_port``, Top ``sitar_ord``). Only the stalls and the
bypasses stated there are modelled.

Running the models
------------------

You need the ``rumur`` package and a C compiler. ``make model`` runs
``scripts/run_models.sh``, which generates each verifier, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it with four threads and a limit of
300 s. The script prints its progress and a table of states and times. It
fails on an error, a time-out or a result that it cannot read. Generated
files and logs are kept in ``build/murphi``, and the trace of a failing run
is at the end of its log.

=====================  ==========================  =========  =====  ========
run                    model and size              states     time   result
=====================  ==========================  =========  =====  ========
``order_messages``     message model               2,586,528  94 s   no error
``order_cycle``        cycle model, safety         2,404,197  137 s  no error
``order_cycle_drain``  cycle model, wait depth 2   148,905    45 s   no error
=====================  ==========================  =========  =====  ========

The times are from one run with four threads. The liveness proof of the
cycle model does not finish within the limit at a wait-queue depth of 4.
The ``order_cycle`` run therefore leaves the drain property out, and
``order_cycle_drain`` proves it at a depth of 2 with one credit per class.

``scripts/run_models.sh --variants`` runs each broken variant in
``tests/cases/murphi``. A variant is a sed script that names its model and
the errors that it may end with. The script fails when a sed script
changes nothing in the model or a variant ends in any other way.

What the models check
---------------------

=========  ==============================  ==================================
property   message model                   cycle model
=========  ==============================  ==================================
ownership  The scoreboard count equals     The scoreboard count equals the
           the writes in the queues, and   words from the skid to the grant
           a departure of a write that     register. Each word leaves the
           was never counted is an error.  queue once, and the fabric output
                                           register never offers an entry
                                           that it has already sent.
order      A held descriptor leaves only   A held descriptor is on
           after every earlier posted      ``fabN_data`` only in a cycle
           write of its port to its        after the last earlier write to
           egress. Held descriptors of     its egress was on ``sched_data``.
           one class and egress leave in   Held descriptors of one class and
           arrival order.                  egress transfer in arrival order.
data       Each departing write carries    The head select takes a word that
           the token that the scoreboard   the macro has shown (not X, not a
           expects.                        word already sent), and it is the
                                           next write of its egress.
deadlock   Completions and posted writes   The whole path drains, and every
           drain even after the fabric     state has a next cycle.
           blocks non-posted requests of
           the port for good.
=========  ==============================  ==================================

The order checks count the earlier writes of each held descriptor with a
field that has no hardware counterpart, so they do not rely on the token
compare that they check. In the message model, a message that arrives in a
state that does not expect it is an error: a wait-queue entry with the
queue full, a write to a full posted queue, a departure of a write that was
never counted, and a departure that carries an unexpected token.

Held lanes
----------

A held lane (Sitar-ORD interface, Lane hold) asks for nothing, so the
scheduler never grants it. Both models contain that case already. The
grant set of each cycle-model rule may grant no lane at all, in every
cycle, and a write of the message model may stay in its posted queue for
any number of steps. A grant of a request made before the hold took
effect is an ordinary grant. The ownership and order properties therefore
cover a held lane without a change to either model, and ``make model`` was
not run again for it. The drain property assumes that requests are
granted in the end, so for a held lane it holds once the hold is cleared.

Sizes
-----

Each model is cut to the smallest size at which two requests meet on one
queue, one scoreboard entry or one wait queue.

=================  ====================  ======================  ==========
item               message model         cycle model             design
=================  ====================  ======================  ==========
ports              2, port 1 posted      1                       4
                   writes only
egresses           2                     1                       8
token bits         2                     3                       12
posted queue       1 word                2 words with pipeline   128
crossbar skid      none                  2                       2
wait queue         4, 2 per class        4, or 2 for the drain   30
                                         run
=================  ====================  ======================  ==========

The message model keeps port 1 to posted writes because wait queues share
nothing but the posted queues and the scoreboard. Its data link layer
holds one completion until the port has completion credit, and the fabric
may stop taking non-posted requests from port 0 for good at any time. The
enqueue flops of port 0 wait until the queue has room, which stands in for
the skid. A departure of port 0 waits until the partition has seen the
previous one, because the scoreboard steps at most once a cycle and the
partition compares in every cycle.

In the cycle model each rule takes one set of inputs: a descriptor or a
bubble from C2, an arbitration win for the skid head, a grant, and the
next fabric readies. The fabric keeps the rule of the interface, so a
ready that is high stays high until its class transfers. Other ports
appear only as lost arbitration. The pipeline of one write and the
request that waits for it is as follows, with g the cycle in which the
grant register is set.

=====  ==========================================================
cycle  event
=====  ==========================================================
g-2    ``sched_req``
g-1    ``sched_gnt``
g      grant register, head select and parity
g+1    ``sched_valid`` and ``sched_data``, new departed token
g+2    release latched in the wait queue
g+3    earliest ``fabN_valid`` of the held descriptor
=====  ==========================================================

Both models keep every token of one egress relative to its departed
token. Each departure after the first steps the other tokens back by one
instead of stepping the departed token. Every token operation is a
difference modulo the token range, so this changes no outcome, and the
state count no longer grows with the token range. Idle fields, empty slots
and the barriers of released entries are undefined.

Neither model covers resets, parity errors and the lane stop after a
parity B error, grants without a request, routing, the crossing FIFO, APB
or scan. The link side takes a held descriptor whenever fewer than the
credit of its class are between C3 and the fabric, so credit returns
without the delay of the crossing. This admits more entries than the
design does.

Findings
--------

The release compare is exact while the departed token that the partition
sees trails the barrier by at most half the token range. Both models pass
with half the range equal to the largest such distance, and fail when it is
one less (the cycle model counts tokens modulo 6 for this). In the message
model the bound is one queued write and one departure not yet seen, and in
the cycle model it is two skid entries and the two words of the queue and
its pipeline. In the design it is 2 + 128 = 130 writes against 2048. The
partition must see every departed token in turn. A partition that may fall
two departures behind releases early even at the bound, so a later change
that adds a register or a slower compare on ``sb_dep_token`` must add those
cycles to the bound.

The cycle model follows the specification without write-stage forwarding.
The X of a read of the slot being written never reaches the head select
for a grant, because a word is requested from the write stage on and the
macro is read again before its grant. Reading only on the edge that pops
the head, as the plan did before its review (R1), sends a word that the
macro never showed.

With one pool of wait-queue entries for both classes, a port whose fabric
blocks non-posted requests fills the wait queue with them and never takes
the completion that its link holds (R2). With half the entries credited to
each class, completions and posted writes drain.

The request rule must count the request of cycle t-1. Without it a queue
holding one word is requested in two cycles, and the second grant finds
the queue empty. The fabric output register must leave out the entry that
it offers, or it offers a descriptor again in the cycle after the fabric
took it.

Decisions
---------

The specification left these points open. The models take the following
choices, which the RTL also makes.

* ``enq_ready`` is registered as the skid having room after the edge.
* A wait-queue entry without a barrier is written released. An entry with
  a barrier is compared from the next cycle on.
* The crossbar counts the words in the queue, its write stage and the
  winner register, and not a pop in the same cycle.
* The macro is read at every edge at which the queue holds a word,
  counting the write stage.
* The fabric output register chooses from the readies of the cycle in
  which it loads.

Variants
--------

================================  =========================================
variant                           change and result
================================  =========================================
``messages_release_early``        Release at ``departed >= barrier - 1``. A
                                  request leaves before its write.
``messages_narrow_tokens``        Tokens of 1 bit. A request leaves before
                                  its write.
``messages_partition_lag``        The partition may trail the scoreboard by
                                  more than one departure. A request leaves
                                  before its write.
``messages_newest_first``         The fabric takes the newest released
                                  entry of a class. Order within a class
                                  and egress breaks.
``messages_shared_credit``        One pool of two entries for both classes.
                                  The drain property fails (R2).
``cycle_release_early``           Release at ``departed >= barrier - 1``. A
                                  request is on the fabric bus before its
                                  write is on ``sched_data``.
``cycle_narrow_tokens``           Tokens modulo 6, half the range 3, one
                                  credit per class. As above.
``cycle_read_on_grant``           The macro is read only when the head is
                                  popped. The head select takes X (R1).
``cycle_request_overlap``         The request rule leaves out the request
                                  of cycle t-1. A grant arrives for an
                                  empty queue.
``cycle_offer_again``             The fabric output register may choose the
                                  entry it offers. A request is sent twice.
================================  =========================================

Each variant fails within 25 s. Because the threads of a verifier race,
a variant that releases early may first meet either of the two order
checks, and its sed script accepts both.

Bench cases
-----------

Each counterexample gives a case for the testbench.

====================================  =====================================
case                                  what the testbench does and checks
====================================  =====================================
``empty_queue_write``                 One posted write to an idle egress,
                                      granted as soon as it is requested.
                                      It is on ``sched_data`` exactly once.
``single_word_grants``                One posted write, with every request
                                      granted in the next cycle. One
                                      descriptor leaves, and no grant finds
                                      the queue empty.
``read_behind_two_writes``            Two posted writes and then a read to
                                      one egress. The first write is
                                      granted and the second held. The read
                                      is on ``fabN_data`` only after the
                                      second write was on ``sched_data``.
``np_ready_one_cycle``                Two released requests, with
                                      ``fabN_np_ready`` high for one cycle
                                      and then low. Each request is on the
                                      fabric bus exactly once.
``same_egress_requests_in_order``     Two requests to one egress, released
                                      by one departure. They leave in
                                      arrival order.
``requests_blocked``                  ``fabN_np_ready`` held low until the
                                      port holds 15 requests, then
                                      completions and posted writes. All of
                                      them leave.
``token_wrap_full_queue``             One port keeps 128 writes queued to
                                      one egress, with a read after every
                                      few writes, for more than 8192
                                      writes. No read passes an earlier
                                      write.
====================================  =====================================
