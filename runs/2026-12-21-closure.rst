Link contract and scoreboard offset
===================================

The second whole sign-off (``2026-12-21-signoff-2.rst``) passed both levels,
but flat timing missed setup by 23.7 ps on ``link3_data[110]`` and single
scoreboard registers lay from +11.3 to +48.4 ps against their +40 ps plan.
Each had one cause, and both were fixed in the flow and the constraints.
The RTL is unchanged.

Link budgets
------------

The top's constraints counted each link budget from ``at_mean_arrival
lclkN``. At the top ``lclkN`` reaches no register of its own, only the
partitions' timing views, so the budget started at the edge of the
``lclkN`` pin. The views hold each link input about 100 ps after that
edge at FF, so hold repair put that much delay on every link input, and
flat timing, which counts the budget from the partitions' link registers,
paid for it in setup.

The partition's abstract stage now writes, beside each corner's view, the
mean clock arrival at the registers behind each clock pin, measured as the
view was timed:

======  ==========  ===========  ===========
corner  ``lclk``    ``core_clk``  view file
======  ==========  ===========  ===========
FF      80.5 ps     119.9 ps     ``ord_port_fast.insertion``
TT      101.2 ps    148.4 ps     ``ord_port_typical.insertion``
SS      138.5 ps    199.7 ps     ``ord_port_slow.insertion``
======  ==========  ===========  ===========

The top's constraints refer each link bus to the partition's ``lclk`` pin
and add that insertion, so the budget counts from the link registers.
With several corners loaded, as in the flow, setup takes the latest
insertion and hold the earliest. Where the partition is read as its
netlist, as in flat timing, the constraints fall back to
``at_mean_arrival``, which then finds the link registers themselves.

The new form was first timed on the routed top of the second sign-off
(``signoff run --only slack,clocks,sdc,constrained,exceptions``), whose
link inputs still carried the old hold delay. Slack then showed the setup
miss that flat timing had found:

::

    fail setup/func/SS: -0.005965 ns (at least 0), link3_data[110] to u_port3/link_data[110]

and the sdc check refused the budgets:

::

    fail input_delay/func: link0_data[0], link0_data[100], link0_data[101] and 449 more: [0.1385, 0.5385] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
    fail output_delay/func: link0_cpl_ready, link0_np_ready, link0_ready and 9 more: [-0.1385, 0.2615] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)

The check reads a budget against the mean arrival at the level's own
registers, which the top's ``lclkN`` doesn't reach, so it can't accept a
budget that counts from the partitions' registers. The same budget read
from the pin edge is the one that needed the hold delay. The constraints
keep the requirements' reference, the four items stand in
``signoff/pending`` as ``tool:`` rows (and four more for the early run,
which takes delays as written), and flat timing of the link buses stands
in for them. It reports each mode and corner as ``setup_links`` and
``hold_links``.

Scoreboard offset
-----------------

The scoreboard's 672 count and departed-token registers were left in the
balanced tree and delayed leaf net by leaf net with chains of 20 ps
buffers, so the group's spread was that of the leaves plus a buffer step.
Two other ways were tried from the same placement, each a clock tree run
of its own:

=====================================================  ============================  ===========================
run                                                    scoreboard at SS after CTS    core_clk mean at SS
=====================================================  ============================  ===========================
a branch buffer over the group, tree built as before   +42.5 ps, -72.9 to +118.4     359.8 ps
the same, trees named by ``-clk_nets``                 stopped: no tap early enough  378.0 ps
planned latency kept, built as skew by the tree        +43.5 ps, -3.0 to +4.3        340.1 ps
=====================================================  ============================  ===========================

The tree builder builds no tree behind a buffer that it isn't given, so
the branch buffer drove all 672 registers. Naming the branch's net with
``-clk_nets`` leaves the nets behind the top's clock gates without a tree
(clock slews of 1.4 ns). The third way keeps the +40 ps on the registers'
clock pins through the stage, and the tree builder balances the group
among itself at that latency (``tools/hooks/cts_options.tcl``). The flow
now uses it. On the finished top the group lies at +41.6 ps on average,
+38.8 to +52.0, at SS (``make offset-analysis-sitar_ord``).

Result
------

The top was rebuilt from synthesis with both changes (synthesis equal to
the earlier netlist; the partition's clock tree stage redone with the new
stage script, and its layout signed off again). On the finished layouts:

==========================================  ===================  ===================
figure                                      before               after
==========================================  ===================  ===================
flat setup, func SS, worst                  -23.7 ps (link)      +15.5 ps (inside u_port2)
flat setup on the link buses, func SS       -23.7 ps             +151.6 ps
flat hold on the link buses, func FF        not reported         +30.1 ps
flat hold, func FF, worst                   +11.3 ps             +11.4 ps
top setup at SS, sign-off's slack check     +56.3 ps             +29.9 ps
top hold at FF, sign-off's slack check      +11.5 ps             +11.6 ps
scoreboard registers against +40 ps         +11.3 to +48.4 ps    +38.8 to +52.0 ps
SRAM clock pins against -80 ps              -93.5 to -75.4 ps    -86.0 to -67.7 ps
hold cells at the top                       4.32% of cell area   4.84%
==========================================  ===================  ===================

The hold cells grew by 0.5 points, mostly on the scoreboard's inputs
(1,346 cells, 120 um2), since every register of the group now lies about
40 ps after the top's other registers, where the leaf chains had left
some of them nearer the mean. The link inputs lost their hold delay.

Not run here: the whole sign-off of this build is recorded with the
closing run.
