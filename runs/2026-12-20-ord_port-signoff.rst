First whole sign-off of the partition
=====================================

``signoff run signoff/ord_port.toml --out build/signoff_full/ord_port``
was run on the finished partition (the layout of the partition's route
record) with four jobs. It took 48 minutes and ended:

::

    SIGNOFF FAIL ord_port (not signed off): 9 passed; failed: mutants, gatesim, equiv, rtl,
    structure, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, slack, clocks; open: electrical, record

Every failed check failed only on its pending row: the old rows said that
no routed layout existed, and sign-off fails a row under which nothing
fails. All of them were removed. Two items remain:

::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 135 ports meet logic with no buffer or pad between:
            cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3], cfg_addr[4] and 130 more
    record  runs/signoff.csv has no row for ord_port: run once with --record, and commit it

The 135 ports are the configuration inputs and the departed tokens, which
reach gates before any register. The clock tree stage now puts a
``BUFx2`` on every input of the partition (265 of them) before the tree is
built, and the route stage repairs slew and capacitance on the global
routes before it repairs timing. The first default of the buffering
command picked an SLVT buffer, so the cell is named. The partition was
built again with both changes (setup +11.2 ps and hold +11.9 ps after
routing, 4 tracks of overflow, no router violation, 4,831 um2), and
``signoff run signoff/ord_port.toml --only electrical`` on it passed
``port_buffers`` and every slew and capacitance item. The whole run has
not been repeated, and ``runs/signoff.csv`` still has no row, because
this run was made without ``--record``.

==========================  ===================
figure                      value
==========================  ===================
setup slack, func SS        +21.0 ps
hold slack, func FF         +12.0 ps
setup slack, shift SS       +195.8 ps
clock skew                  25.7 ps
port register skew          15.0 ps
clock latency (core_clk)    212.5 ps
clock slew                  32.8 ps
router violations           0
DRC violations              0 (22,851 stock markers not judged)
static IR drop              0.083%
power                       4.62 mW
cell area                   4,758 um2 (66.4%)
mutants caught              90%
==========================  ===================

The deck ran on 36 of the die's 88 windows. LVS traced metal and vias to
the cells' pins (the kit has no LVS deck), and equivalence was checked
with ``scan_en`` at 0, the scan outputs left out.
