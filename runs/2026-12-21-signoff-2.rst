Second whole sign-off of both levels
====================================

``make LAYOUT_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record signoff``
was run on a clean checkout of commit ``4f58ec9`` beside the project's
locked limits, with an empty build folder. It synthesized both levels,
laid them out to GDS and views, signed off the partition and then the top
with ``--record``. Synthesis and the layout stages took 11 minutes on 8
threads, the partition's sign-off 22 and the top's 46. The top's failed
sign-off stopped make there, so the own checks did not run; the target
now runs every step and fails at the end.

Partition
---------

::

    SIGNOFF PASS ord_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The layout is the one of the partition's second run, whose DEF it equals
byte for byte. Setup +22.0 ps at SS, hold +11.0 ps (shift mode at FF),
skew 19.3 ps, port registers within 9.9 ps of their mean, insertion
209.7 ps, static IR drop 0.09%, no DRC or router violation, 93% and 90% of
the mutants caught.

Top
---

::

    FAIL  ir           0 of 2 items passed, 1231 s
            fail drop/VDD: 2.064 % (at most 2), 14.4 mV at u_queue6.u_sram_a.u_macro (255.55, 147.504)
            fail drop/VSS: 2.0683 % (at most 2), 14.5 mV at u_queue6.u_sram_a.u_macro (255.55, 147.12)
    SIGNOFF FAIL sitar_ord (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +6.1 ps at SS, hold +12.8 ps at FF, no
router, DRC or LVS fault, no slew or port buffer fault, port registers
within 25.4 ps of their mean, the levels check on the partition's run.

The drop lies inside the SRAMs. Sign-off takes each macro as its LEF
pins, the M4 supply bars, and the voltages it wrote give 9.3 to 14.5 mV at
the SRAMs against at most 8.0 mV at any standard cell (4.7 mV beside the
worst SRAM). The top's M5 straps stand 5.4 um apart, so a macro 8.36 um
wide meets one or two pairs of them, and its bars carry the current to
those few vias. The SRAMs with one pair over them dropped most.

Fix
---

Commit ``14c175d`` gives the SRAMs' macro grid M5 straps of its own every
1.08 um, joined to the M6 straps above. A copy of the run's build was
taken into a checkout of that change, where ``make LAYOUT_THREADS=8
views`` redid only the top's stages from the grid on (10 minutes), so the
partition's layout and its passed run stayed as they were. Then
``signoff run -j 8 signoff/sitar_ord.toml --record`` (47 minutes):

::

    SIGNOFF PASS sitar_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst drop is now 10.1 mV (1.44%) at a standard cell. The new
placement also moved the timing: setup +56.3 ps at SS and hold +11.5 ps at
FF, skew 62.9 ps over all registers with the +40 ps group among them,
port registers within 13.5 ps of their mean, insertion 340.9 ps, clock
slew 34.8 ps. 93% and 95% of the mutants caught, 100% of lines and
branches covered.

Own checks
----------

``make LAYOUT_THREADS=4 SIM_THREADS=4 own-checks`` on the final build:

==========================  ===========================================
check                       result
==========================  ===========================================
scan shift, partition       pass, 4 chains
scan shift, top             pass, 20 chains through the partitions
four-state outputs          pass
targets, partition          pass: utilization 57.9% at the start, SLVT
                            4.0%, hold cells 5.95% of cell area, skew
                            22.1 ps, insertion 240.1 ps, port groups
                            within 11 ps
targets, top                skew 32.5 ps without the offset groups,
                            insertion 373.0 ps, SLVT 9.3%, hold cells
                            4.32%, scheduler group -15.8 to +7.4 ps, SRAM
                            clocks -81.2 ps (-93.5 to -75.4); **fail**:
                            scoreboard +33.4 ps on average, single
                            registers +11.3 to +48.4 ps against +40
flat timing, slow corner    skew 53.7 ps over 30,227 core_clk registers,
                            insertion 394.2 ps; **fail**: setup -23.7 ps
                            (TNS -164.0 ps) from ``link3_data[110]`` into
                            ``u_port3``'s credit counter
flat timing, fast corner    pass, hold +11.3 ps
==========================  ===========================================

The flat setup miss comes from the link contract. Sign-off at the top
counts the link budget from the edge at the ``lclkN`` pin, since it sees no
register of ``lclkN`` at the top, and asks for about 100 ps of hold delay
at FF on each link input. Flat timing counts the same 400 ps from the mean
arrival at the partitions' link registers, some 200 ps later at SS, where
that delay then costs setup. Both misses stand in ``signoff/pending``.

