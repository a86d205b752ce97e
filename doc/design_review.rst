Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second
review of the plan and requirements added cases S1 to S4. Cases C1 and C2
were found while the layout was closed. The change request of release 1.1,
the lane hold register as an ECO on the 1.0 top, had the same review
before it was taken up, which gave cases E1 to E7, and so did the
request of release 1.2, spare cells in both levels, which gave cases SP1
to SP10. The first request of release 1.3, a read-only lane idle status
made in the metal layers, gave cases LI1 to LI8, and its first case
dropped that register. Its replacement, saturating decode-miss counts made
in the metal layers, gave cases MS1 to MS7. Cases SA1 to SA6 were found
while the 1.3 change was made. The request of release 1.4, a 1.05 GHz
grade of both levels laid out anew with the 1.3 testbench locked, gave
cases G1 to G5. Cases H1 to H3 were found after release 1.4 and are fixed
in release 1.5. Each row gives
the failing case, its severity, the fix that the specification adopted,
and the test or run that covers it. Bench runs are named by the
``+test=NAME`` argument of ``sitar_ord_tb``. The README's results table
gives the state of each run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A queue holding one word is granted, the next word is written into the slot being read, and no later read happens, so a stale word with good parity is sent.
     - The read address is the next head pointer, so the macro shows the head in every cycle with a word. A word is requested from the write stage on, so it is granted two edges after its write at the earliest, and a same-edge collision read is never used (the plan's forwarding is therefore left out).
     - Bench ``queues`` (write into an empty queue, write on the last grant's edge, back-to-back grants), check ``R1_each_word_once``. Cycle model.
   * - R2
     - serious
     - Two ports read each other's endpoints. A blocked read fills a wait queue, the link stops taking completions, and both ports wait for ever.
     - Two credit classes with half the entries each, per-class fabric readies and class selection at the fabric output register.
     - Bench ``credits`` (non-posted held off on one bus while completions flow). Message model, deadlock check.
   * - R3
     - serious
     - With 8 entries a class sustains 8/12 of a descriptor per cycle, below the link rate.
     - The credit loop is derived in the specification, and ``WAIT_DEPTH`` is never set below the depth that holds 3.0.
     - Bench ``workload`` figure. ``credits`` prints the single-class burst rate.
   * - R4
     - serious
     - A partition hardened once cannot know its own egress, so own-window hits are misrouted.
     - ``port_index`` tied at the top, and the ``STATION`` register.
     - Bench ``routing`` (own and neighbour windows on every port).
   * - R5
     - serious
     - Two ports send posted writes with equal payload pointers to one egress, which cannot tell the buffers apart.
     - ``sched_src`` carries the ingress switch port on every lane.
     - Reference model compares ``sched_src`` on every descriptor in every run.
   * - R6
     - minor
     - The kit's macro model has other ports, ORs writes into old data and gives X when idle.
     - Own two-port model with stated read, hold and collision rules. SRAM path figures are estimates.
     - Unit bench of the SRAM model (write, read, hold, mask, collision).
   * - R7
     - serious
     - A core reset alone clears the read pointer but not the write pointer, and old descriptors are delivered again.
     - A reset of either side of a crossing closes and clears both sides.
     - Bench ``reset_core`` (mid-traffic, first transfer after release, no duplicate).
   * - R8
     - serious
     - A link reset alone restarts the credit count at full while requests are held, and a core reset alone closes the port for good.
     - Credit is the class's entries less taken plus freed, and the core side restarts its freed count at minus the entries it still holds.
     - Bench ``reset_link`` and ``reset_core`` with held requests, then full traffic.
   * - R9
     - serious
     - A core reset alone makes an old APB request toggle look new and repeats a write, and an APB reset invents one.
     - Both sides of the bridge close and clear together, and a transfer answered with ``apb_pslverr`` has no effect.
     - Bench ``reset_apb`` (resets between and during writes, read-back of every window).
   * - R10
     - serious
     - A flipped ingress bit decrements the wrong scoreboard count and releases another port's read early.
     - Departed tokens come from per-ingress departure counts. A parity B error stops the lane and sets a fatal status.
     - Bench ``parity`` (injection in each SRAM word: ``sched_perr``, ``FATAL``, no early release).
   * - R11
     - serious
     - A 44 um band leaves the top's cells at 70 to 75% local density.
     - Channels of about 4 um and 70 x 95 um partitions give a 51 um band at 52%.
     - Trial placement: 52.2% at the start in the band and 58.0% in the partition from the floorplan check and the targets report.
   * - R12
     - serious
     - The skid-to-arbiter-to-pop loop crosses the band twice, about 959 ps at the slow corner against 890 ps of room.
     - One crossbar block mid-band holds the skids, arbiters and word registers.
     - Placed timing at the slow corner, worst crossbar path in ``runs/2026-12-20-trial-placement.rst`` (+91.8 ps at placement). A region for the loop was tried and cost slack once setup repair ran at placement.
   * - R13
     - serious
     - An 8-row crossing FIFO is shorter than its pointer round trip and gives 2.84 descriptors per cycle.
     - 12 rows, with the round trip derived in the specification.
     - Bench ``workload`` with the link clocks 300 ppm apart.
   * - R14
     - serious
     - Port registers spread over 292 um at 80 ps of skew sit 60 ps from their mean, beyond sign-off's 30 ps.
     - A branch of their own per interface holds the port registers within 25 ps of their mean.
     - The targets report per port group and sign-off's clocks check. In the release run (``runs/2026-12-21-release.rst``) sign-off found 9.9 ps in the partition and 13.9 ps at the top, and the own report -16.4 to +12.8 ps in the top's scheduler group, with every partition group within 11 ps.
   * - R15
     - minor
     - The partition estimate counts about 4,190 flops, while its structures hold 4,800.
     - The core is sized again from the first synthesis.
     - First synthesis cell and flop counts in ``runs/2026-12-20-sizing.rst`` (7,535 flops at 30 entries).
   * - S1
     - serious
     - A fabric ready that is high every second cycle refuses every offer, and one that waits for valid hangs the bus.
     - Each class ready must rise without waiting for valid and stay high until a transfer of its class.
     - Bench ``protocol`` (alternating fabric that obeys the rule), with a check of the rule on the bench's fabric.
   * - S2
     - serious
     - A link reset asserted asynchronously in the core domain lands inside the setup window of running logic and can mix a descriptor or lose a credit.
     - A reset carried into another domain passes a two-flop synchronizer on both edges, and the resetting side clears its pointers only after the other side has closed.
     - Bench ``reset_link`` at random phases. Static timing of the synchronized reset paths.
   * - S3
     - serious
     - The cycle of a grant is undefined, so a scheduler that grants a cycle later than assumed pops an empty queue.
     - A grant answers the request of the cycle before and only that one. Other grants are ignored and set ``GNT_ERR``.
     - Bench ``protocol`` (grant without a request) and the scheduler model in every run.
   * - S4
     - serious
     - Counting only the shown head word toward ``sched_req`` limits a lane to one descriptor in three cycles.
     - Every word in the write stage or the macro counts, and the read address is the next head pointer.
     - Bench ``queues`` (one port streaming to one egress at one descriptor per cycle).
   * - C1
     - serious
     - At the top the link registers lie inside the partitions' timing views, so a link budget counted from the mean arrival of ``lclkN`` at the top's own registers starts at the ``lclkN`` pin edge. The top then puts about 100 ps of hold delay on every link input at the fast corner, and flat timing, which counts from the partitions' registers, misses setup by 23.7 ps on ``link3_data[110]``.
     - The top's constraints refer each link bus to the partition's ``lclk`` pin plus the partition's mean insertion delay at that corner, which the view writer records beside each timing view. The hold delay on the link inputs goes.
     - Flat timing of the link buses in both modes at SS, TT and FF (``make flat-timing``), and the top's timing sign-off. Closed in the release run (``runs/2026-12-21-release.rst``): link setup +151.6 ps at SS, link hold +30.1 ps at FF, flat setup +15.5 ps and hold +11.4 ps over both levels; sign-off's slack check +29.9 ps and +11.6 ps. The sdc check can't read the new reference and stays open with a ``tool:`` reason (``runs/2026-12-21-closure.rst``).
   * - C2
     - minor
     - The scoreboard's offset was built by delaying the registers leaf net by leaf net after balancing, so single registers lay from +11.3 to +48.4 ps against the +40 ps plan.
     - The registers keep their planned latency through the clock tree stage, and the tree builder builds it as skew, balanced among the group.
     - The targets report of the finished top (each register within 20 ps of plan). Closed in the release run: +43.8 ps on average, +40.9 to +54.4 ps (``runs/2026-12-21-release.rst``; the three tree builds compared in ``runs/2026-12-21-closure.rst``).
   * - E1
     - serious
     - The patch is taken as the changed registers' whole fan-in cones. The cone of ``sched_req[E]`` reaches back through the parity B tree to SRAM B's 64 outputs, so about 500 gates are copied and 512 loads land on the SRAM-to-scoreboard loop, the top's tightest (34.8 ps), with every 1.0 cell fixed. The cone of ``read_data[7:0]`` holds about 660 register bits.
     - The patch is made at the changed registers' inputs: an AND with the hold before each ``sched_req`` register, an OR term before ``read_data[7:0]`` and 0x030 taken out of the ``read_error`` input. Only the eight new registers get their whole next-state logic, rebuilt from the bridge's registers (``flow/sitar_ord/lane_hold.tcl``).
     - The ECO run (``runs/2026-12-21-lane-hold.rst``): 64 patch cells and 148 repair buffers, no 1.0 cell removed, resized or moved. The SRAM-to-scoreboard loop is at 34.8 ps before and 34.9 ps after. Sign-off's ``equiv`` against the patched synthesis and ``rtl`` against the patched RTL pass on the ECO netlist.
   * - E2
     - serious
     - The 1.0 configuration must still sign off 1.0, so the ECO needs its own. Under its own name the 1.0 ``tool:`` rows and early rows don't cover it, so the top fails instead of staying open, and CI's early run fails. Under the name ``sitar_ord`` it shares the report folder and record rows with 1.0.
     - The ECO is signed off by ``signoff/sitar_ord_lane_hold.toml``, with the same locked limits. The 1.0 link-budget rows are carried over under its name with the same cause, its figures are recorded under its name, and CI's early run of the top uses it.
     - The release run of 1.1 at both levels (``runs/2026-12-21-lane-hold.rst``) and CI.
   * - E3
     - serious
     - The request blamed the top's worst setup path (``sched_gnt[6]`` to ``u_queue6.grant``, +29.9 ps) on hold buffers for the +40 ps scoreboard registers. ``sched_gnt[E]`` feeds only ``u_queueE.grant`` and ``gnt_err``, and the buffers serve the grant registers' own hold check.
     - Dropped from the request. ``release.rst`` gives the path's cause from the timing report.
     - ``release.rst``, from the 1.1 timing excerpts (``runs/excerpts/release-1.1``).
   * - E4
     - serious
     - The ECO's own targets were to be set from the patch's size before any run. The count of rerouted nets depends on the router, which rewires neighbours and trunks, so a bound from the patch can be missed for reasons outside it.
     - Before the first sign-off run only what the patch decides was bounded: cells added (the 64 patch cells and up to four repair buffers on each of the 59 nets it adds or changes, 300), none removed, resized or moved. The rerouted nets are bounded from the trial ECO run (1,196, bound 1,800).
     - The goals in ``signoff/sitar_ord_lane_hold.toml``, and the trial and release ECO runs.
   * - E5
     - minor
     - "A long hold stalls the station" is untrue: a port that never writes to lane E runs on.
     - The interface says that a hold stalls every port with a posted write to E, and through them the lanes they feed, and that other ports run on.
     - Bench ``lane_hold``: with lane 6 held and full, link 2, which writes to it, takes nothing for 300 cycles, and link 3, which doesn't, takes and delivers as before.
   * - E6
     - minor
     - ``sched_req`` is registered, so it is still high in the cycle after the write, and "while the bit is 1, ``sched_req[E]`` stays low" fails a bench written from it.
     - The interface gives the hold from N = 0 core cycles after the end of the APB write, which the core side performs before it acknowledges.
     - Bench ``lane_hold``, which checks ``sched_req[E]`` from the ``pclk`` edge that ends the write.
   * - E7
     - minor
     - The ordering models documentation describes the scheduler's stalls, and the hold adds one.
     - ``models.rst`` says how a held lane maps onto the models: a lane that is never granted, which both already contain. No model changed, so ``make model`` was not run again.
     - ``models.rst``, "Held lanes".
   * - SP1
     - serious
     - Spare scan flops off the chains fail the scan shift check of both levels, and the requirements put every flop on a chain in scan shift.
     - The rule applies to every flop that holds state. Unclaimed spares (named ``spare_*``, every input on a tie cell, no load) are counted apart, and a change that claims a spare flop clocks it and stitches it into a chain in the same change. The check still fails on any other flop off a chain.
     - ``make scan-shift-ord_port`` and ``scan-shift-sitar_ord`` on the 1.2 layouts (96 and 114 spares set apart). ``make scan-shift-offchain-bad-ord_port`` (``tests/cases/scan_flop_off_chain.tcl``) fails on the ordinary flop left off its chain, and ``scan-shift-spare-loaded-bad-ord_port`` on a spare with a load.
   * - SP2
     - serious
     - Tie nets routed incrementally, as the lane hold's were, would rewire thousands of partition nets, so the partition's views could not equal 1.0's, and the top is balanced against them.
     - The tie nets are routed with every other net held as special wiring and spliced into the start's DEF (``flow/eco/hold_wires.tcl``). Each spare has a tie cell of its own beside it, which keeps the tie wires inside the pair. The 1.2 top reads the 1.2 partition's views.
     - The partition's spare stage (0 nets of 1.0 changed) and its ``[frozen]`` goals. ``make compare-partition-views``: every table within 1% or 0.5 ps, insertion within 0.5 ps, LEF equal. Flat timing on the 1.2 layouts.
   * - SP3
     - serious
     - Two flops and a few gates an island can't rebuild the lane hold, whose change needed 8 flops at the register block and 86 buffers on eight nets across the band.
     - The mix is derived from the lane hold counting its repeaters: a cluster of eight flops at the register block, and band islands with eight buffers every 24 um at most.
     - ``spec.rst``, "Release 1.2 spare cells", and ``make spares-sitar_ord`` (the register island holds 8 flops, the band's islands 8 buffers each at most 27 um apart).
   * - SP4
     - serious
     - A trial that holds cells and fill but no wires lets the router rewire neighbours and clock trunks, so a change in skew can't be told from the new sink, with 5.5 and 6.2 ps left in the offset groups.
     - The trial routes only the claimed spares' nets with every other net held, and records the arrival at every register of the joined leaf before and after, the offset analysis and the target report.
     - The trial (``make trial``, ``runs/2026-12-21-spares.rst``).
   * - SP5
     - serious
     - A stored ``dont_touch`` on the spares stops the first reconnection, DEF doesn't carry the mark, and the lane hold stage clears every mark.
     - No mark is stored. Every later change stage marks ``spare_*`` before its repairs and clears the mark on the spares that it claims.
     - The trial, which reconnects its spares in a database that carries no mark, and ``integration.rst``, "Metal-only changes".
   * - SP6
     - minor
     - The 1.2 top's ``levels`` check could read the 1.0 partition's run, whose GDS differs.
     - ``signoff/sitar_ord_spares.toml`` names the 1.2 partition's report under its ``[[macro]]``, and ``make signoff`` runs the partition first.
     - The release run of 1.2.
   * - SP7
     - minor
     - The side columns beside the partitions are about 53 um from both the strip and the band at mid-height.
     - Islands are placed wherever logic cells are out of reach, the side columns included.
     - ``make spares-sitar_ord``: no logic cell beyond 30 um of an island.
   * - SP8
     - minor
     - A leaf in no offset group may still be on a port register branch, whose registers are held within 25 ps of their mean.
     - The trial's flop joins a leaf in no offset group and on no port register branch.
     - The trial's record and its target report.
   * - SP9
     - minor
     - With one tie cell per tied input, ties would outnumber spare logic, and neither the cell goal nor the area rule said whether they count.
     - Ties count in the cells added, not in the area share. Each spare cell has one tie cell for all of its inputs.
     - ``spec.rst``'s spare count, the ``cells_added`` goals, and the area figure of ``make spares-LEVEL``.
   * - SP10
     - minor
     - The lane hold logic exists only as a patch applied to a copy, so a fault entry has nothing in the project to patch.
     - Each fault's build step makes the patched copy and then applies the fault's patch from ``tests/cases/`` to it. The entries are in the 1.2 top's configuration.
     - The 1.2 top's sign-off ``faults`` check.
   * - LI1
     - serious
     - The core performs a ``LANE_HOLD`` write well before the APB write ends, and a held lane goes quiet 4 cycles later, so every read that can happen sees a lane idle bit equal to its hold bit. Its bound can't be tested, and a fault that wires the bit to the hold passes every run.
     - The lane idle register was dropped. Release 1.3 makes the decode-miss counts saturate, which a run sees at the pins.
     - None for the dropped register. The 1.3 runs below.
   * - LI2
     - serious
     - The 1.3 patches added to the 1.1 copy make ``make signoff-1.2`` compare the 1.2 netlist with the 1.3 synthesis, and every edit of the 1.3 patch rebuilds the 1.1 ECO and the 1.2 spares.
     - 1.3 has its own copy (``build/eco-1.3``), design description (``eco/design-1.3.json``), synthesis and make targets (``eco13-*``). The 1.1 copy is unchanged.
     - ``make signoff-1.2`` and ``make signoff-1.1`` on the 1.3 commit.
   * - LI3
     - serious
     - The lane hold fault patches apply with no fuzz, so a second patch that touches their context makes a fault build fail, and the whole ``faults`` check with it.
     - A 1.3 faults file, ``signoff/sitar_ord_saturate.faults.toml``, whose lane hold entries apply to the 1.3 copy (each patch applies unchanged) and are caught again by ``lane_hold``. The 1.2 file stays for 1.2.
     - The 1.3 top's ``faults`` check.
   * - LI4
     - serious
     - The 1.1 read-back gate in front of ``read_data[5]`` cost about 30 ps, and that path has +22.6 ps at 1.2, so a further gate in series from a distant spare misses it.
     - The change is timed on the 1.2 top first, only metal-layer fixes are allowed, and the tightest paths must stay met. The 1.3 change adds no gate to the read path.
     - The 1.3 run record's timing before and after.
   * - LI5
     - serious
     - A claimed spare keeps its ``spare_*`` name, so the 1.2 spare check fails on every claimed cell (tie rule, band buffers, register cluster).
     - The stage lists its claimed cells. Equivalence judges them in place of the tie rule, and the spares left are reported by island, kind and distance with the class of change they still serve, not held to 1.2's minimums.
     - ``make spares-sitar_ord`` with the 1.3 rule, and ``make spares-claimed-bad-sitar_ord``.
   * - LI6
     - minor
     - The bench holds twelve runs and uses most of its 40 s, so a new run can't be added.
     - The new cases go into existing runs.
     - The 1.3 bench runs.
   * - LI7
     - minor
     - A hold goal of "within 20 ps of +11.6 ps" allows negative hold.
     - The goals keep a floor of 0 for setup and hold.
     - The goals of ``signoff/sitar_ord_saturate.toml``.
   * - LI8
     - minor
     - The make file has no ``signoff-1.2`` target, so 1.2 can't be signed off again once 1.3 is the default.
     - ``make signoff-1.2`` is added.
     - ``make signoff-1.2`` on the 1.3 commit.
   * - MS1
     - serious
     - Each bench run starts afresh, so clearing a saturated count in ``reset_core`` needs about 65,600 cycles of misses first, and the bench passes its 40 s.
     - The core reset case goes at the end of ``registers``, after ``counter_wrap`` has saturated all four counts: traffic stops, the core is reset, each count is read as soon as the bridge answers, and a few misses follow.
     - Bench ``registers`` and the fault ``saturate_core_reset_kept``.
   * - MS2
     - serious
     - Copying the patched synthesis cone by cone needs several times the spares in reach, and a gate on the D input of ``miss_event`` lets a count wrap from 0xFFFE on two misses in a row.
     - The loads of ``miss_event`` move onto the step, the patched synthesis is only ``equiv``'s reference, and the budget is taken by kind and polarity from the 1.2 netlist.
     - ``equiv`` and ``rtl``, the run record's budget, and the fault ``saturate_event_gate``.
   * - MS3
     - serious
     - A planted fault that saturates ``DESC_COUNT`` at 32 bits differs only after 2^32 descriptors, so no run catches it and its entry fails ``faults``. The APB unit bench expects ``MISS_COUNT`` to wrap and is run by no target.
     - ``DESC_COUNT`` held at 0xFFFF is planted instead. The 32-bit fault has no entry and is listed. ``make unit-bench`` runs every unit bench, the APB one also on the 1.3 copy with its expectation patched.
     - The ``faults`` check and ``make unit-bench`` (the APB unit bench catches the 32-bit fault).
   * - MS4
     - minor
     - A model that caps its own miss count can't reach ``counter_wrap``'s target of 65,600 misses.
     - The model keeps its count uncapped and saturates only the value that a read returns.
     - Bench ``registers``.
   * - MS5
     - minor
     - The D-input gate of MS2 is a fault worth planting.
     - Planted as ``saturate_event_gate``.
     - Bench ``registers``.
   * - MS6
     - minor
     - The model defines register values only once traffic has settled, and ``read_data`` is kept through a core reset.
     - Traffic stops before the reset, and the read starts after the release.
     - Bench ``registers``.
   * - MS7
     - minor
     - The count nets gain loads and are routed again near the read path, one of whose nets lost 3.4 ps to coupling in 1.2.
     - The run record gives the read path's net capacitances before and after.
     - The 1.3 run record.
   * - SA1
     - serious
     - A 16-input AND of spares in front of the 1.2 ripple incrementer puts four x1 gates with long wires on paths that had 148 to 288 ps. Routed, it missed setup by up to 236 ps.
     - The count is split over two cycles: a flag register holds the AND of bits 15 to 1 of the last cycle, and full is that flag AND bit 0 (``spec.rst``, "Release 1.3 saturating miss counts"). The RTL holds the flag too.
     - The run record's three attempts, sign-off's ``slack``, ``equiv`` and ``rtl``, and the faults ``saturate_upper_15_2`` and ``saturate_step_upper_only``.
   * - SA2
     - minor
     - The islands named for the register block (``r3c0`` and the west column) lie 40 to 60 um from the miss counters, which sit beside ``r5c0``, ``r6c0``, ``r6c1`` and ``r5c1``.
     - The stage chooses spares by estimated arrival from every island within 75 um. The record lists the use by island.
     - ``make spares-sitar_ord`` with the 1.3 rule.
   * - SA3
     - minor
     - A claimed spare in an island placed between wires (``spare_r5c3_oa21_0``) can't be reached under the held M2 wires, and its nets short.
     - The stage marks such a spare blocked and plans again without it.
     - The stage log and its clean route.
   * - SA4
     - minor
     - A tie net whose loads were all claimed was removed, and sign-off counted its tie cell as removed (62 cells).
     - Such a net loses its wires and stays on its tie cell.
     - The ``cells_removed`` goal of the 1.3 top.
   * - SA5
     - minor
     - Every link of ``counter_wrap`` sends a miss in every cycle, so a saturation that ignores bit 0 (it stops at 0xFFFE only after a gap) passes every run.
     - ``counter_wrap`` leaves a gap on one link after its count reaches 0xFFFE, and checks that both patterns occurred.
     - The fault ``saturate_step_upper_only``.
   * - SA6
     - minor
     - The APB unit bench still treats 0x030 as unlisted, so it fails on the 1.1 copy, which holds ``LANE_HOLD`` at that address.
     - The 1.3 bench patch corrects it in the 1.3 copy. The 1.1 copy is released and stays as it is, and ``make unit-bench`` does not run it there.
     - ``make unit-bench``, and the weakness listed in ``release.rst``.
   * - G1
     - serious
     - Both locked limits give ``core_clk`` a setup uncertainty of at least 30 ps, and 3% of 0.952 ns is 28.6 ps, so constraints written at 3% fail ``sdc`` at both levels.
     - Setup uncertainty stays 30 ps at the grade, above 3% of the period (``constraints/ord_port_grade_func.sdc``, ``constraints/sitar_ord_grade_func.sdc``).
     - The ``sdc`` check of both grade configurations.
   * - G2
     - serious
     - The bench sets each link period to the core period times 0.9997 to 1.0003, so at ``+period_ns=0.952`` the links run at 0.952 ns against 0.9997 ns in the design description. The bench check's 1% rule fails, and the power run would run the links faster than the constraints.
     - ``eco/grade_bench.patch``, written by another author than the grade's other changes, adds ``+link_period_ns`` with the same four offsets around it and the 1.3 behaviour without it. The grade's design descriptions run ``core_clk`` at 0.952 ns and the links at 0.9997 ns.
     - Sign-off's ``bench``, ``gatesim`` and ``power`` at both levels; ``verification.rst`` shows the patch whole. A scratch run without ``+link_period_ns`` failed the bench check on ``lclk`` at the partition and on all four links at the top (``runs/2026-12-22-grade-closure.rst``).
   * - G3
     - serious
     - The partition floorplan derives its height from the cell area at 58%, with about 7 um2 of headroom in the 1.2 die, so a grade netlist 0.2% larger grows the die past the locked 7,580 um2 goal and the frozen outline, and the top's die follows.
     - Both grade floorplans take die and core from the kept outlines (``kept_outline`` in ``flow/LEVEL/grade.tcl``). The RTL is unchanged, so the 1.3 netlists are the start and the starting utilization stays.
     - ``frozen`` (ports, pins, pin order, outline) and the ``die_area_um2`` goals at both levels; the floorplan check's utilization report.
   * - G4
     - serious
     - The request named the APB read crossing (+14.8 ps at the top, +8.4 ps flat) as the path to close, but it is bounded by its 800 ps ``max_delay``, which the period does not move. The ``core_clk`` worst paths were the SRAM read into ``u_scoreboard.departed`` and the partition's window decode, estimated at -26, -26 and -32 ps at 0.952 ns.
     - The gap was measured by class at placement, after the tree and on the routed layouts, the partition's classes in flat timing too.
     - ``runs/2026-12-22-grade-gap.rst``; flat timing at the grade (``make own-checks``).
   * - G5
     - minor
     - The partition's port budgets were derived against 1,000 ps: the enqueue budget leaves 170 ps for clock to output and the pin buffer (122 ps at the grade against about 90 ps of clock to output), and the departed-token budget counts an 80 ps scoreboard offset where +40 ps was built.
     - The budgets are derived again at 0.952 ns, with the 48 ps shared between the levels (``spec.rst``, "Partition budgets at the grade"): enqueue 776 ps, departed tokens 310 ps.
     - The partition's grade constraints and sign-off, and flat timing of the path between the levels.
   * - H1
     - serious
     - Port N presents in every ``lclkN`` cycle and ``lrstN_n`` falls 300 ps after an edge. At the next edge the readies are still high, so the data link layer counts a transfer that the port drops. A core reset leaves them high for up to three edges, through the two-flop synchronizer and the ready register.
     - The three readies of each port are cleared asynchronously by a synchronizer of their own in ``lclk``, which asserts on either reset. Only they drop at once, and the path from the reset pins to them is bounded in the constraints.
     - ``reset_take_tb`` runs ``link_reset`` and ``core_reset``, ``ord_port_reset_tb``, and ``make reset-take-bad``, in which every run fails on the 1.4 copy. Sign-off's slack check of the bounded path at both levels.
   * - H2
     - serious
     - ``apb_pready`` rises at a ``pclk`` edge and ``prst_n`` falls 2 ns later while the requester holds its access. The transfer ends at the next edge, inside the reset, without ``apb_pslverr``.
     - ``apb_pready`` and ``apb_pslverr`` are cleared asynchronously by the synchronized ``prst_n``. The held access is answered with ``apb_pslverr`` after the release.
     - ``reset_take_tb`` run ``apb_reset``, and ``make reset-take-bad``.
   * - H3
     - serious
     - The top's hand-off constraints were written with the slow views alone, so each link delay took the partition's SS insertion as both its earliest and its latest. Timed at FF with that file, hold on the 452 link inputs reads 54.7 ps better than the block has it.
     - The hand-off constraints are written in a session that loads SS, TT and FF, so the earliest is the FF insertion and the latest the SS insertion, and the one file serves every corner.
     - The link delays of the written files of release 1.5 (``make views``), compared with the insertion files beside the views.
