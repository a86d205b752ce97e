# Sitar-ORD

Sitar-ORD is the peer-to-peer ordering unit of one four-port station of a
128-lane PCIe Gen5 switch, built in ASAP7 at 1.0 GHz and, as release 1.4,
at 1.05 GHz. Each port hands its
TLP descriptors over from its data link layer. Posted writes go through a
4-to-8 crossbar into eight per-egress queues of two SRAMs each and on to
the fabric scheduler. Non-posted requests and completions wait in their
port until every earlier posted write of that port to the same egress has
left, and then go out on the port's fabric bus. The block is a top,
`sitar_ord`, holding four copies of one hardened partition, `ord_port`, and
16 `fakeregfile_128x64` macros.


**Release 1.5 is the current release.** It is the 1.05 GHz grade of
release 1.4 (`core_clk` at 0.952 ns, the links at 0.9997 ns) with the
reset handshakes mended: the link readies drop at once when a link reset
or the core reset is asserted, and `apb_pready` and `apb_pslverr` when
`prst_n` is, so no port takes a transfer while the logic behind it is in
reset (`doc/interface.rst`, "Resets"; `doc/spec.rst`, "Resets and
crossings"). The change is a patch on the 1.4 copy
(`eco/reset_handshake_rtl.patch`, copy `build/eco-1.5`); both levels are
synthesized from it and laid out anew with the grade's settings, inside
the 1.2 partition's and the 1.3 top's outlines and pins. The hand-off
constraints are now written with every corner loaded. Release 1.4 builds
and signs off at commit `516720a`; its configurations
(`signoff/*_grade.toml`) stay in the tree and are outside the build and
CI here.

The figures below come from a clean checkout of commit `1b1433d`,
built with `make -j2 grade` and signed off under the release bars with
`make -j3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff`
(`runs/2026-12-23-port-buffers.rst`); a run with `--record` on the
working build of the same flow renewed `runs/signoff.csv` before it. The
partition ends `SIGNOFF PASS` with 28 passed
(`signoff/ord_port_handshake.toml`), its record check among them. The
top (`signoff/sitar_ord_handshake.toml`) passes 30 checks, the record
check among them, and fails only `sdc`, on the four link-budget items
below. Sign-off's lock check found no copy of the locked limits beside
the clean checkout and was not applicable there; on the working build it
passed at both levels. The own checks pass 10 of 10.

**Release 1.3, the 1.0 GHz part, is commit `91fe904`.** Each decode-miss count,
`MISS_COUNT N`, now holds at 0xFFFF until a core reset instead of
wrapping (`doc/interface.rst`). The change is made in the metal and via
layers of the routed 1.2 top alone, with 68 of its spare cells: per
counter a flag register in a spare flop that holds the AND of bits 15 to
1 of the last cycle, a tree of 14 two-input spares that feeds it, a NOR2
for "full" and an OR beside the incrementer's first stage
(`doc/spec.rst`, "Release 1.3 saturating miss counts"). No cell was
added, removed, moved or resized, and the base layers, ports, pins,
outline, placement and clock tree are those of 1.2, apart from the four
flag flops that joined clock leaves. The RTL, model and bench change is a
patch pair in `eco/` applied to a copy of its own (`build/eco-1.3`), whose
synthesis is the reference that sign-off's equivalence check proves the
layout against. The partition is release 1.2's. A clean checkout of the
commit was built with `make SIGNOFF_FLAGS=--release signoff`, which builds
1.0 to 1.2 and the 1.3 change, signs off both levels under the release
bars and runs the own checks, in 45 minutes. Later commits add records
and documents.

**No release's top is signed off.** The partition `ord_port` ends
`SIGNOFF PASS` in 1.3, 1.4 and 1.5. Each top, signed off with
`signoff/sitar_ord_saturate.toml` (1.3), `signoff/sitar_ord_grade.toml`
(1.4) or `signoff/sitar_ord_handshake.toml` (1.5), passes every check but
`sdc`, which fails on four items and so ends `SIGNOFF OPEN` with
`--record` and `SIGNOFF FAIL` under the release bars, which allow nothing
open (31 checks passed in 1.3 and 1.4, 30 in 1.5).
Those items are the link budgets. Sign-off's check reads them against the
top's own registers, which `lclkN` doesn't reach, and can't read them as
the requirements give them, from the partitions' link registers. This is
a fault of the command, listed in `signoff/pending` with a `tool:` reason,
as it was for 1.0 to 1.2; sign-off 1.6d refused the budgets again on the
1.3, 1.4 and 1.5 tops. Flat timing of both levels' layouts stands
in and meets the link budgets in both modes at every corner, at both
speeds.

Releases 1.3 (commit `91fe904`), 1.2 (`8f91528`), 1.1 (`4209bf4`) and 1.0
(`9bb1e46`) still build from this commit, since `make` builds their
databases on the way to the grade, and their configurations are
unchanged; `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1` and
`make signoff-1.0` sign each off (`doc/release.rst`). They were not signed
off again with this commit's flow. Each last signed off with the flow of
commit `1c5d9b8`: 1.3 on the working build of commit `7e24fd4`, and 1.2,
1.1 and 1.0 on the working build of commit `85aa046`, each partition with
`SIGNOFF PASS` and each top with `SIGNOFF OPEN` on its `sdc` rows alone,
the recorded figures equalled to the last digit. Release 1.4 last signed
off at commit `516720a`. This commit's flow edits change no step of the
1.0 to 1.3 layouts: in the working build the 1.0 top's finish made no
hold swap and wrote the same database, so the 1.1 stage did not run
again; the 1.2 spare stages routed clean on the router's first call,
where the new further calls start; and the 1.3 stage, run again, wrote
the same database, so the grade top's floorplan did not run again.

![Top of release 1.5, the 1.05 GHz grade](doc/images/sitar_ord_grade.png)

*The grade's top `sitar_ord` (332.6 x 166.3 um, the outline of 1.3) after
its spare stage: the four grade partitions on the south edge above the
strip of rows for the link ports' buffers, the band with the top's cells
above them, and the 16 SRAMs along the north edge under the top's wiring.
`doc/images/ord_port_grade.png` shows the grade partition
(72.0 x 105.3 um) and `doc/images/sitar_ord_grade_clock.png` the grade
top's clock tree with the SRAM taps, the partition clock pins and the
scoreboard registers marked; `make grade-pictures` drew the three from the
release 1.5 layouts of the working build of commit `8aa4ab8`, whose DEFs equal
the clean run's.
The pictures of 1.0 to 1.3 are `doc/images/sitar_ord_spares.png` (the 1.2
top with its 54 spare islands, the base layers of 1.3),
`sitar_ord_saturate.png` (the 68 spares that 1.3 claimed),
`ord_port_spares.png`, `sitar_ord_lane_hold_patch.png` and
`sitar_ord_clock.png` (`make pictures`).*

## Changes of release 1.5

| change | where |
|---|---|
| the link readies cleared at once by a synchronizer of their own that asserts on either reset, and the APB answer by the synchronized `prst_n` | `eco/reset_handshake_rtl.patch`, `eco/design-1.5.json`, `designs/ord_port_1.5.json` |
| benches that count every transfer inside a reset, at both levels, and a check that they fail on the 1.4 copy | `tb/reset_take_tb.sv`, `tb/unit/ord_port_reset_tb.sv`, `make reset-take`, `make reset-take-bad` |
| the reset-to-ready paths timed and bounded: 350 ps in the partition, 400 ps from `lrstN_n` and 600 ps from `core_rst_n` at the top; the views' reset arcs cut in shift | `constraints/*_grade_func.sdc`, `constraints/sitar_ord_shift.sdc` |
| a scan multiplexer for each flop with an asynchronous clear, the 1.2 partition's pins kept, a threshold swap after the clock trims, slew drivers to SLVT, and every net over a limit routed again in the spare stage | `flow/scan_stitch.tcl`, `flow/ord_port/grade.tcl`, `flow/sitar_ord/grade_eco.tcl`, `flow/stage_spares.tcl` |
| hand-off constraints written with SS, TT and FF loaded, so a link delay takes the FF insertion as its earliest and the SS insertion as its latest | `scripts/handoff_sdc.tcl` |
| sign-off configurations of release 1.5 | `signoff/ord_port_handshake.toml`, `signoff/sitar_ord_handshake.toml`, `signoff/sitar_ord_handshake.faults.toml` |
| hold timed again after every finish ECO at the fast corner in both modes, in sessions of that corner alone, and mended by threshold swaps within the setup margin; at the grade kept to 5 ps | `flow/eco/hold_swap.tcl`, `flow/eco/hold_report.tcl`, `flow/stage_finish.tcl`, `flow/*/grade.tcl`, `make hold-repair-trial` |
| the scoreboard registers that the tree builder leaves over 10 ps ahead of their plan get leaf chains at the tree stage, and the routed database's clock trims aim at each register by the targets check's measure | `flow/stage_cts.tcl`, `flow/eco/clock_trim.tcl`, `flow/sitar_ord/grade_eco.tcl` |
| the spare stage's router called again while routed nets keep violations, and nets still in violations routed again one at a time | `flow/eco/hold_wires.tcl`, `flow/stage_spares.tcl` |
| the view check times a port with arcs to several clocks against each clock in turn | `scripts/check_view_arcs.tcl` |
| at the grade top, every input buffer farther than 10 um from its pin moved onto it at the tree stage, so that no input drives a long wire itself, which the timing view times for a step alone | `flow/stage_cts.tcl`, `flow/sitar_ord/grade.tcl` |
| the hand-off constraints name each driving cell without its library, so that a session of any corner reads them | `scripts/handoff_sdc.tcl` |

## Targets and results of release 1.5

Every figure is from the release run named above unless the row names
another. "Sign-off" is the whole `signoff run` of the level with its 1.5
configuration. "Own" is `make own-checks` of that run, and "flat" its flat
timing of both levels' layouts. "Bench" is the top-level testbench on the
1.5 copy with `core_clk` at 0.952 ns and the links at 0.9997 ns. Setup
slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps
of setup uncertainty, hold at the fast corner. Figures on SRAM paths rest
on the macros' typical view and are estimates.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| `core_clk` period | 0.952 ns, links 0.9997 ns | 0.952 ns | 0.952 ns | sign-off's clocks and bench |
| Throughput, uniform workload (each link presents in 128 of every 130 link cycles, half posted writes, a quarter non-posted requests and a quarter completions, each to one of the seven other egresses with equal chance) | at least 3.0 descriptors per core cycle | | 3.75 | bench `+test=workload` in sign-off |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | estimates 20,000 and 17,000 cells, locked ceilings 40,000 and 34,000 | 19,594 | 27,590 | sign-off's size check |
| Placed cells | about 97,000 in the whole block | 27,236 each | 49,341 in the top; 158,285 placed cells in all | sign-off |
| Setup slack | at least 0 in both modes at every corner | +1.3 ps, the reset-to-ready bound; +25.6 ps on `core_clk` paths (`fab_cpl_ready` into the fabric register) | +21.4 ps, the reset bound from `lrst2_n` to `link2_cpl_ready`; +36.7 ps on register paths (`sched_gnt[4]` into `u_queue4.grant`) | sign-off |
| Hold slack | at least 0 in both modes at every corner | +11.4 ps, a scan path into the link FIFO | +4.8 ps at FF, the scan path from `u_queue2.sched_data[11]` to `u_queue1.sched_src[0]` | sign-off |
| Reset to link readies at SS | 350 ps in the partition; 400 ps from `lrstN_n` and 600 ps from `core_rst_n` at the top | met, +1.3 ps | met, +21.4 ps (`lrst2_n` to `link2_cpl_ready`) | sign-off |
| Flat timing, both levels, both modes, SS, TT, FF | setup and hold met | | setup +21.5 ps (func SS, inside `u_port2`, `limit_low[1]` to `c2_hit[2]` of the window), hold +4.3 ps (FF, both modes, `sched_gnt[0]` into `u_queue0.grant`) | flat |
| Link budgets, 400 ps from the partitions' link registers | met | | setup +230.7 ps at SS, hold +29.5 ps at FF | flat (sign-off's `sdc` check open, see below) |
| Scheduler ports and fabric bus inside the block | 302 ps and 452 ps | | met in sign-off and flat | sign-off, flat |
| Skew, sign-off's figure | | 13.8 ps | 59.2 ps over all registers, the offset groups among them | sign-off |
| Skew without the offset groups | 80 ps in a level, 100 ps across | 15.1 ps | 35.2 ps in the top, 44.0 ps flat over 30,239 registers | own, flat |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 7.2 ps; link, fabric, enqueue, scoreboard and control groups within 7.3 ps | 14.5 ps; scheduler group -11.1 to +17.8 ps | sign-off, own |
| Insertion delay | 350 ps partition, 600 ps block | 237.1 ps | 389.0 ps in the top, 397.8 ps flat | own, flat |
| SRAM read data into the scoreboard, the top's tightest loop | setup met | | +36.0 ps | own `offset-analysis-sitar_ord` |
| Planned offsets, each register within 20 ps | SRAM clocks -80 ps, scoreboard +40 ps | | SRAM clocks -81.4 ps (-87.1 to -76.3); scoreboard +43.1 ps (+37.6 to +54.5) | own `targets-sitar_ord` |
| Offset groups' margins, setup at SS and hold at FF | met | | SRAM group in +175.1 / +23.2 ps, out +36.0 / +109.3 ps; scoreboard in +36.0 / +15.5 ps, out +63.2 / +18.9 ps | own `offset-analysis-sitar_ord` |
| Hold buffers | under 10% of cell area | 6.01% | 4.79% | own |
| SLVT cells | at most 25% | 4.7% | 16.4% | own |
| Static IR drop | 1% partition, 2% top | 0.10% | 1.73% (12.1 mV) | sign-off |
| Power, uniform workload at TT | | 4.82 mW | 176.0 mW for the whole block | sign-off |
| Starting utilization | 58% partition, 52% top | 57.9% | 52.4% of the band's rows | own |
| Finished utilization with the spares | reported | 68.1% of the core (66.7% without) | 37.3% of the core outside macros and partitions (36.5% without) | own `spares-LEVEL` |
| Die area | 7,580 and 55,325 um2 at most | 7,579.7 um2 | 55,324.7 um2 | sign-off |
| Ports, pins, pin order, outline | those of the 1.2 partition and the 1.3 top | kept | kept | sign-off's frozen check |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Timing views against the layout | within 3 ps | 2.51 ps at most at every corner | 1.07 ps at most at every corner, 0.30 ps on the inputs | own `check-views` |
| Mutants caught | 85% of 30, 70% of 20 in control | 97%, 90% | 97%, 100% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Faults planted | each caught | | 19 of 19: nine in the lane hold, caught by `lane_hold`, and ten in the saturation, caught by `registers` | sign-off's faults check |
| Spares | 2% of area and 30 um reach (1.2 rule) | 24 islands, 29.6 um at most, 1.63% | 50 islands, 25.4 um at most, 1.65% | own `spares-LEVEL` |

The figures of release 1.4 follow for comparison; they are from commit
`1c5d9b8` and build at commit `516720a`.

## Changes since 1.3

| change | where |
|---|---|
| `core_clk` at 0.952 ns in each level's own functional constraints, the partition's port budgets derived again | `constraints/ord_port_grade_func.sdc`, `constraints/sitar_ord_grade_func.sdc`, `doc/spec.rst` "Partition budgets at the grade" |
| the grade's settings over each level's own: kept outline and pins, slew and hold margins, port budgets read again on estimated wires, late SRAM taps raised, the tree builder's correction | `flow/ord_port/grade.tcl`, `flow/sitar_ord/grade.tcl`, `flow/README.rst` "The 1.05 GHz grade" |
| the finish stage's ECOs on the routed database: threshold swaps to a 20 ps margin, clock trims of the offset and scheduler groups, SLVT on the scheduler grant inputs and on the output paths within 35 ps | `flow/eco/threshold_swap.tcl`, `flow/eco/clock_trim.tcl`, `flow/sitar_ord/grade_eco.tcl` |
| the spare stage routes again, alone, a released net that comes back over a slew or capacitance limit, and gives a top island within the band the band's buffers (the 1.2 layouts are unchanged) | `flow/stage_spares.tcl`, `flow/sitar_ord/spares.tcl` |
| a bench patch that lets the link periods be given apart from the core period (`+link_period_ns`), on a 1.4 copy with its own design description | `eco/grade_bench.patch`, `eco/design-1.4.json`, `designs/ord_port_grade.json`, `make eco14-source`, `eco14-bench` |
| each level's grade configuration with its locked limits and a frozen table on the 1.2 partition's and 1.3 top's boundary; the top's faults file (nine lane hold, ten saturation faults) | `signoff/ord_port_grade.toml`, `signoff/sitar_ord_grade.toml`, `signoff/sitar_ord_grade.faults.toml` |
| the grade's own checks: the partition's new views timed against its layout, every other check at 0.952 ns | `make own-checks`, `make check-views` |
| `make grade`, `make grade-pictures`, `make signoff-1.3`; `make` and `make signoff` now mean release 1.4 | `Makefile` |

## Targets and results of release 1.4

Every figure is from the clean run of commit `1c5d9b8` named above, unless
the row names another run. "Sign-off" is the whole `signoff run` of the
level with its grade configuration. "Own" is `make own-checks` of that
run, and "flat" its flat timing of both levels' layouts. "Bench" is the
top-level testbench on the 1.4 copy with `core_clk` at 0.952 ns and the
links at 0.9997 ns. Setup slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% derate and 30 ps of setup uncertainty, hold at the fast corner.
Figures on SRAM paths rest on the macros' typical view and are estimates.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| `core_clk` period | 0.952 ns, links 0.9997 ns | 0.952 ns | 0.952 ns | sign-off's clocks and bench |
| Throughput, uniform workload (each link presents in 128 of every 130 link cycles, half posted writes, a quarter non-posted requests and a quarter completions, each to one of the seven other egresses with equal chance) | at least 3.0 descriptors per core cycle | | 3.75 (3.93 at 1.0 GHz: the links keep their rate, so a core cycle carries 0.952 of a link cycle's descriptors) | bench `+test=workload` |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | estimates 20,000 and 17,000 cells, locked ceilings 40,000 and 34,000 | 19,606 | 27,575 (the 1.3 copy's synthesis) | sign-off's size check |
| Placed cells | about 97,000 in the whole block | 26,718 each, 1,152 of them spares and their ties | 50,593 in the top, 1,812 of them spares and their ties; 157,465 placed cells in all | sign-off |
| Setup slack | at least 0 in both modes at every corner | +20.2 ps, the input `fab_cpl_ready` into the fabric bus register | +12.1 ps, the crossbar skid's pointer into `u_xbar.push_word` | sign-off |
| Hold slack | at least 0 in both modes at every corner | +9.6 ps, decode to a wait entry | +4.6 ps, a scan path between two `sched_data` registers of `u_queue6` | sign-off |
| Flat timing, both levels, both modes, SS, TT, FF | setup and hold met | | setup +7.3 ps (func SS, crossbar skid into `u_xbar.push_word`), hold +4.7 ps (FF, the same scan path) | flat |
| Link budgets, 400 ps from the partitions' link registers | met | | setup +174.7 ps at SS, hold +28.8 ps at FF | flat (sign-off's sdc check open, see below) |
| Scheduler ports and fabric bus inside the block | 302 ps and 452 ps | | met in sign-off and flat | sign-off, flat |
| Skew, sign-off's figure | | 22.5 ps | 47.3 ps over all registers, the +40 ps group among them | sign-off |
| Skew without the offset groups | 80 ps in a level, 100 ps across | 25.7 ps | 38.7 ps in the top, 41.4 ps flat over 30,239 registers | own, flat |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 12.2 ps | 22.3 ps; scheduler group -14.1 to +19.5 ps | sign-off, own |
| Insertion delay | 350 ps partition, 600 ps block | 240.5 ps | 406.9 ps in the top and flat | own, flat |
| SRAM read data into the scoreboard, the top's tightest loop | setup met | | +29.8 ps (1.3: +26.5 ps at 1.0 GHz) | own `offset-analysis-sitar_ord` |
| Planned offsets, each register within 20 ps | SRAM clocks -80 ps, scoreboard +40 ps | | SRAM clocks -86.6 ps (-91.7 to -76.4); scoreboard +32.8 ps (+25.1 to +41.0) | own |
| Offset groups' margins, setup at SS and hold at FF | met | | SRAM group in +163.7 / +21.3 ps, out +29.8 / +105.4 ps; scoreboard in +29.8 / +7.5 ps, out +52.9 / +14.1 ps | own `offset-analysis-sitar_ord` |
| Hold buffers | under 10% of cell area | 5.54% | 4.01% | own |
| SLVT cells | at most 25% | 5.4% | 15.7% | own |
| Static IR drop | 1% partition, 2% top | 0.10% | 1.63% (11.4 mV) | sign-off |
| Power, uniform workload at TT | | 4.68 mW | 176.6 mW for the whole block: 17.2 mW in the top's cells, 92.7 mW in the SRAMs' view, 48.0 mW from the 3 mW estimate of each SRAM and 18.7 mW from the four partitions (`doc/integration.rst`) | sign-off |
| Starting utilization | 58% partition, 52% top | 57.9% | 52.3% of the band's rows | own |
| Finished utilization with the spares | reported | 67.4% of the core (66.0% without) | 37.9% of the core outside macros and partitions (37.1% without) | own `spares-LEVEL` |
| Die area | 7,580 and 55,325 um2 at most | 7,579.7 um2 | 55,324.7 um2 | sign-off |
| Ports, pins, pin order, outline | those of the 1.2 partition and the 1.3 top | kept | kept | sign-off's frozen check |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Timing views against the layout | within 3 ps | 2.41 ps at most | 2.13 ps at most | own `check-views` |
| Mutants caught | 85% of 30, 70% of 20 in control | 97%, 90% | 97%, 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Faults planted | each caught | | 9 of 9 in the lane hold by `lane_hold`, 10 of 10 in the saturation by `registers`, planted in the 1.4 copy | sign-off's faults check |
| Spares | 2% of area and 30 um reach (1.2 rule) | 24 islands, 26.8 um at most, 1.65% | 49 islands, 28.1 um at most, 1.60% | own `spares-LEVEL` |

The grade's outlines, supply straps and pins are those of release 1.3
below. The 1.3 figures follow for comparison.

## Release 1.3 at 1.0 GHz

### Changes of release 1.3 since 1.2

| change | where |
|---|---|
| `MISS_COUNT` saturates at 0xFFFF; a core reset clears it | `doc/interface.rst`, `eco/miss_saturate_rtl.patch` |
| the model, the top bench (`registers`) and the APB unit bench for the saturation, as a patch of their own | `eco/miss_saturate_bench.patch` |
| a copy of its own for 1.3, with its design description, synthesis and bench | `eco/design-1.3.json`, `make eco13-source`, `eco13-synth`, `eco13-bench` |
| every unit bench run by make, the APB bench also on the 1.3 copy | `make unit-bench` |
| the metal-only stage that claims spares of the 1.2 top, routes only the change's nets with every other wire held, and sets aside a spare whose pins the held wires block | `flow/stage_saturate.tcl`, `flow/sitar_ord/saturate.tcl`, `flow/eco/leaves.tcl` |
| the 1.3 top's sign-off configuration, with a frozen table that keeps the base layers, and its faults file (nine lane hold, ten saturation faults) | `signoff/sitar_ord_saturate.toml`, `signoff/sitar_ord_saturate.faults.toml`, `tests/cases/saturate_fault_*.patch` |
| the spare check's 1.3 rule: claimed cells listed and exempt from the tie rule, the spares left reported by island with what they still serve | `scripts/spare_check.tcl`, `make spares-sitar_ord`, `make spares-claimed-bad-sitar_ord` |
| a picture of the claimed spares and their nets | `scripts/saturate_picture.tcl`, `make saturate-picture` |
| `make signoff-1.2` | `Makefile` |

### Targets and results of release 1.3

Every figure is from the working build of release 1.3, whose layouts
equal the release build's (`runs/2026-12-22-saturate.rst`), unless the
row names another run. "Sign-off" is the whole `signoff run` of the level:
the partition's with `signoff/ord_port_spares.toml`, the top's with
`signoff/sitar_ord_saturate.toml`. "Own" is `make own-checks` on the same
build, and "flat" its flat timing of both levels' layouts. "Bench" is the
top-level testbench on the patched RTL of 1.3. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 3% uncertainty, hold at the
fast corner. Figures on SRAM paths rest on the macros' typical view and
are estimates. The partition is release 1.2's, and its column gives its
1.2 release run.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| Throughput, uniform workload (each link presents in 128 of every 130 link cycles, half posted writes, a quarter non-posted requests and a quarter completions, each to one of the seven other egresses with equal chance) | at least 3.0 descriptors per cycle | | 3.93 | bench `+test=workload` |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | estimates 20,000 and 17,000 cells, locked ceilings 40,000 and 34,000 | 19,606 at 30 wait entries | 27,569 (62% over the estimate) | sign-off's size check |
| Cells of the whole block | about 97,000 placed | 26,795 placed each, 1,152 of them spares and their ties (19,600 logic cells) | 51,224 placed in the top, 1,960 of them spares and their ties, 68 spares claimed by 1.3 (27,569 logic cells); 105,969 logic cells and 158,404 placed cells in all, taps, buffers, hold cells and spares included | sign-off |
| Setup slack | at least 0; 1.3 within 20 ps of 1.2 | +22.0 ps (1.1: +22.0) | +14.8 ps (1.2: +22.1), the APB read path | sign-off |
| Hold slack | at least 0; 1.3 within 20 ps of 1.2 | +11.1 ps (1.1: +11.0) | +11.6 ps (1.2: +11.6) | sign-off |
| Miss counts' increment paths | setup met | | +47.5 to +121.6 ps (1.2: +148.5 to +288.3) | the stage's own timing |
| Flat timing, both levels, both modes, SS, TT, FF | setup and hold met | | setup +8.4 ps (func SS), hold +11.4 ps (FF) | flat |
| Link budgets, 400 ps from the partitions' link registers | met | | setup +147.2 ps at SS, hold +30.0 ps at FF | flat (sign-off's sdc check open, see below) |
| Skew, sign-off's figure | | 19.3 ps | 61.9 ps over all registers, the +40 ps group among them | sign-off |
| Skew without the offset groups | 80 ps in a level, 100 ps across | 22.1 ps | 33.5 ps in the top, 42.4 ps flat over 30,239 registers | own, flat |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 9.9 ps | 13.5 ps; scheduler group -15.8 to +12.7 ps | sign-off, own |
| Insertion delay | 350 ps partition, 600 ps block | 240.2 ps | 386.0 ps in the top, 394.8 ps flat | own, flat |
| SRAM read data into the scoreboard, the top's tightest loop | setup met | | +26.5 ps (1.2: +26.5 ps) | own `offset-analysis-sitar_ord` |
| Planned offsets, each register within 20 ps | SRAM clocks -80 ps, scoreboard +40 ps | | SRAM clocks -86.2 ps (-94.0 to -75.0); scoreboard +43.8 ps (+40.9 to +54.6) | own |
| Hold buffers | under 10% of cell area | 5.82% | 4.71% | own |
| SLVT cells | at most 25% | 3.8% | 12.0% | own |
| Static IR drop | 1% partition, 2% top | 0.09% | 1.55% | sign-off |
| Power, uniform workload at TT | | 4.67 mW | 171.0 mW for the whole block: 15.9 mW in the top's cells, 88.4 mW in the SRAMs' view, 48.0 mW from the 3 mW estimate of each SRAM and 18.7 mW from the four partitions (`doc/integration.rst`) | sign-off |
| Starting utilization | 58% partition, 52% top | 57.9% | 52.2% of the band's rows | own |
| Finished utilization with the spares | reported | 68.0% of the core (66.5% without) | 38.6% of the core outside macros and partitions (37.8% without the spares left) | own `spares-LEVEL` |
| Die area | 7,580 and 55,325 um2 at most | 7,579.7 um2 | 55,324.7 um2 | sign-off |
| Channels between partitions | at most 12 um | | 4 um | floorplan |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Timing views against the layout | within 3 ps | | 2.33 ps at most | own `check-views` |
| Partition views of 1.2 against 1.0's | 1% or 0.5 ps, insertion 0.5 ps | every table within 0.43 ps, pins within 0.1%, insertion within 0.1 ps, LEF equal | | own `compare-partition-views` |
| Mutants caught | 85% of 30, 70% of 20 in control | 97%, 90% | 97%, 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Faults planted | each caught | | 9 of 9 in the lane hold by `lane_hold`, 10 of 10 in the saturation by `registers` | sign-off's faults check |
| Frozen against the start (1.0 partition, 1.2 top) | partition: ports, pins, pin order, outline, placement, clock tree and logic, spares excepted; top: base layers, ports, pins, pin order, outline, placement and clock tree, the four flag flops excepted | all kept | all kept | sign-off's frozen check |
| Cells added, removed, resized, moved | partition 1,152, 0, 0, 0; top 0, 0, 0, 0 | 1,152, 0, 0, 0 | 0, 0, 0, 0 | sign-off's goals |
| Nets rerouted | partition: the tie nets; top: the nets that the change cuts or joins | 576, the tie nets alone | 215: 147 nets of 1.2 and 68 new | sign-off's goals |
| Spares | partition: 2% of area and 30 um reach (1.2 rule); top: claimed cells listed, the rest tied (1.3 rule) | 24 islands, 28.6 um at most, 1.63% | 68 claimed (64 logic, 4 flops) from 13 islands; 912 left, 55 of them within 30 um of the register block | own `spares-LEVEL` |

Outlines: the partition's die is 71.982 x 105.300 um with a core of
69.822 x 103.140 um; the top's die is 332.640 x 166.320 um (2:1) with a
core of 328.320 x 162.000 um. The supplies enter the partition on its 32
VDD and 33 VSS M5 straps, which sign-off feeds as ideal sources, and the
top on its 31 VDD and 31 VSS M7 straps.


## What is here

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), integration notes, the design review table and the ordering models |
| `rtl/` | the SystemVerilog RTL of release 1.0, one module per file, frozen at commit `491850b` |
| `eco/` | the release 1.1 and 1.3 changes as patches to copies of the RTL, model and bench, the grade's bench patch for the link periods, and each copy's design description |
| `model/` | the reference model, the SRAM's simulation model and the Murphi models |
| `tb/` | the top-level testbench, unit benches and the benches of the own checks |
| `constraints/` | SDC for both levels in the functional and shift modes, and the grade's functional SDC of each level |
| `flow/` | the layout flow, with per-level settings, the lane hold ECO stage, the spare stage, the metal-only trial, the 1.3 saturation stage and the grade's settings and ECOs (`flow/README.rst`) |
| `scripts/` | the floorplan, scan, target, spare, view and flat timing checks, the pictures and the model runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something and `signoff.csv`, the figures of the last recorded sign-off |
| `tools/` | everything that names the installed tools, with their versions (`tools/README.rst`) |
| `tests/cases/` | bad inputs that the project's own checks must fail on, and the faults planted in the lane hold and saturation logic |

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME` and the `signoff` command, which is the project's sign-off.
`make` builds under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test, on the configurations of release 1.5: the 1.5 copy, every unit bench, the reset benches on the 1.4 copy, where they must fail, sign-off's lock, design, bench, mutant and coverage checks of the grade top on the 1.4 copy, the grade partition's lock, design and coverage, synthesis, the grade partition through placement, equivalence of the partition's netlist, the early checks of both levels and the floorplan check |
| `make signoff` | release 1.5, the grade: releases 1.0 to 1.3 from the RTL to GDS (the 1.5 layouts keep the 1.2 partition's and the 1.3 top's pins, and sign-off's frozen check starts from them), the 1.5 copy's synthesis, both grade layouts with their spare stages and views, the whole sign-off of the grade partition and then of the grade top, then the own checks on the grade layouts. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars, in a run of its own after the record. `-j3` runs three layout stages side by side, each on four threads |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for a 1.0 GHz release, with its own configurations, views in `build/LEVEL/views` (1.3), `views-1.2`, `views-1.1` or `views-1.0`, and the own checks on its layouts |
| `make grade`, `make grade-ord_port`, `make grade-sitar_ord` | the grade's layouts of both levels, or of one, with their spare stages and views, in `build/LEVEL/grade` |
| `make views` | the hand-off views of release 1.5 in `build/LEVEL/views-1.5` (of 1.3 with `RELEASE=1.3`, in `build/LEVEL/views`): GDS, LEF, netlist, Liberty, SPEF and clock insertion for each corner, SDC for both modes, scan chains, pin order and the spare list (for 1.3 without the claimed cells) |
| `make saturate`, `make saturate-top` | the 1.3 stage on the routed 1.2 top, and the top's views from it |
| `make spares` | the spare stages of both levels and their views, after the 1.0 layouts and the lane hold ECO (`make lane-hold`, after `make eco-source` and `make eco-synth`) |
| `make trial` | the metal-only trial on a scratch copy of the 1.2 top, in `build/sitar_ord/trial`; `signoff run signoff/sitar_ord_trial.toml --only frozen,timing` checks it |
| `make own-checks` | scan shift through every chain of both levels, the four-state check, the target reports, flat timing in both modes at three corners, the top's timing views against its layout, and from 1.2 on the spare checks of both levels; for 1.2 and 1.3 the partition's views against 1.0's, for 1.4 the grade partition's views against its own layout; for 1.3 and 1.4 the offset analysis |
| `make hold-repair-trial` | the finish stage's hold repair on a copy of the finished 1.5 top with a 9 ps margin (`HOLD_TRIAL_MARGIN`), above the hold it has; passes only if every endpoint under the margin is mended, and fails on the 1.5 top (see "Open items") |
| `make offset-analysis-sitar_ord` | slack on both sides of the clock offset groups, their hold cells and every group's achieved offset; `OFFSET_STAGE=saturate`, `spares` or `trial` for the 1.3 or 1.2 top or the trial |
| `make grade-pictures` | both grade layouts and the grade top's clock tree, into `doc/images` |
| `make pictures` | the finished layouts, the ECO top with its patch marked, both levels' spare islands, the 1.3 claimed spares and the top's clock tree, into `doc/images` |
| `make reset-take` | the reset benches' top-level runs on the 1.5 copy; `make reset-take-bad` runs them and the partition's on the 1.4 copy and passes only if every run fails |
| `make bench` | every bench run on the 1.0 RTL in both simulators; `make eco15-bench` on the 1.5 copy; `make eco-bench` on the 1.1 copy, `make eco13-bench` on the 1.3 copy and `make eco14-bench` on the 1.4 copy at the grade's clocks |
| `make unit-bench` | every unit bench on the 1.0 RTL, and the APB unit bench on the 1.3 copy |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make synth` | both levels' netlists; `make eco13-synth` the 1.3 copy's top |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

## Open items

`signoff/pending` lists what is open, each row with its reason and run:

- The top's `sdc` check is open on the link budgets in both modes
  (`input_delay/func`, `output_delay/func`, `input_delay/shift`,
  `output_delay/shift`, and the same four in the early run), for the
  grade under `sitar_ord_grade`, for 1.3 under `sitar_ord_saturate`, for 1.2 under `sitar_ord_spares`, for the
  trial under `sitar_ord_trial`, for 1.1 under `sitar_ord_lane_hold` and
  for 1.0 under `sitar_ord`. The check reads each port budget against the
  mean clock arrival at the level's own registers. At the top `lclkN`
  reaches only the partitions, which the check reads as timing views, so
  a budget that counts from the partitions' link registers, as the
  requirements give it, reads as [0.1386, 0.5386] ns in place of
  [0, 0.4] ns (at the grade [0.1287, 0.5287] ns). The constraints keep the requirements' reference, and flat
  timing meets the link budgets at every corner in both modes. These rows
  begin with `tool:`, and sign-off 1.6d refused the same budgets again on
  the 1.2 and 1.3 tops, on the 1.4 top and on the 1.5 top in this
  release's run, so they are still open. For the same reason the top's
  `signoff run --release`, which allows nothing open, ends `SIGNOFF FAIL`
  with only `sdc` failed, so the top is not signed off.

Release 1.5 also has one own trial failing, listed in `signoff/pending`:
`make hold-repair-trial` runs the finish stage's hold repair with a 9 ps
margin on a copy of the finished top. It swaps 16 cells and brings the
endpoints under that margin from 74 to 60, then finds nothing more to
swap; the five worst left are scan inputs of scheduler-lane registers at
4.68 to 6.25 ps (`runs/2026-12-23-port-buffers.rst`). With its own 5 ps
margin the finish stage of the 1.5 top mended hold from -2.61 ps to
+4.68 ps at FF by six swaps.

Nothing else is open. The size of the top, 27,575 cells in the 1.3 copy's
synthesis (27,569 logic cells) against the
requirements' estimate of 17,000, is within the locked ceiling and is
explained in `doc/spec.rst`.

The known gaps of the testbench and the faults that no run catches are
listed in `doc/verification.rst`, and the weaknesses of each release in
`doc/release.rst`.
