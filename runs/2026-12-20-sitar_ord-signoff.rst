First whole sign-off of the top
===============================

``signoff run signoff/sitar_ord.toml --out build/signoff_full/sitar_ord``
was run with four jobs on the top of the route record, with the partition
as signed off in its own first run. It took 78 minutes, most of them in
the DRC deck's 99 windows, and ended:

::

    SIGNOFF FAIL sitar_ord (not signed off): 11 passed; failed: gatesim, equiv, rtl,
    structure, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks;
    open: routing, drc, lvs, slack, electrical, levels, record

As in the partition's run, the rows that said no routed layout existed
failed wherever nothing else did, and were removed. What remains:

=====================  =====================================================
check and item         figure and cause
=====================  =====================================================
slack, hold            -140.5 ps at SS, -99.2 ps at FF, 254 endpoints, all
                       of them link inputs of partitions 1 to 3. ``lclkN``
                       reaches no register of the top, so the link budget
                       counts from the ideal clock edge, while the
                       partitions' views hold each link input 54 to 66 ps
                       after their clock pin.
electrical, slew       66 pins over the 0.32 ns limit at SS (worst
                       ``_31136_/A``, 0.417 ns), 10 at TT and 17 at FF.
electrical,            305 inputs and 6 outputs meet logic or a partition
port_buffers           pin with no buffer: the link buses of partitions 1
                       to 3 (254), the APB inputs (40), the link resets and
                       ``sched_gnt``. The rows along the south edge lie under
                       the partitions, so the link ports have no room for a
                       buffer.
routing                The router's 2,691 violations, most at the SRAM pin
                       edges of queues 1 to 3 (see the route record).
lvs, shorts            229 shorts from the same places, VDD to VSS among
                       them.
drc                    162 markers in 7 rules (38 each of M4.S.2, M5.S.2
                       and M6.S.2, 33 of V5.S.1-2-3, 10 of V6.S.1-2-3, 3
                       of V4.S.1-2-3, 2 of M7.S.2), at the places of the
                       router's markers. 84,543 markers in rules that stock
                       blocks break too are not judged.
levels                 ``ord_port`` has not passed a whole run.
record                 no row in ``runs/signoff.csv`` yet.
=====================  =====================================================

Setup is met at every corner and mode on extracted wires, and the clocks
check passes, port register skew included:

==========================  ===================
figure                      value
==========================  ===================
setup slack, func SS        +7.5 ps
setup slack, func FF        +164.7 ps
hold slack, func SS / FF    -140.5 ps / -99.2 ps
clock skew                  101.2 ps
port register skew          29.0 ps
clock latency (core_clk)    336.9 ps (SS)
clock slew                  37.5 ps
router markers              2,880
static IR drop              1.94%
power                       170.6 mW (154.8 mW in macros)
cell area                   6,536 um2
mutants caught              93.3%
==========================  ===================

The skew figure is taken over all of the top's registers, the scoreboard
group with its planned +40 ps among them, and sign-off's clocks check
passes it. The skew of the other registers against the 80 ps target is
left to the project's own target script, which was not run here.

What followed: the route stage now repairs slew and capacitance on the
global routes as well as timing (tried on the partition, where it changed
two nets). The link ports, their hold and their buffers, and the crowding
at the SRAM pin edges are left for the constraints and the floorplan. A
strip of rows along the south edge, between the die edge and the
partitions, would hold the link port buffers, the link clock buffers and
the hold buffers that the repair could not place (RSZ-9481).
