# Sitar-ORD

Sitar-ORD is the peer-to-peer ordering unit of one four-port station of a
128-lane PCIe Gen5 switch, built in ASAP7 at 1.0 GHz. Each port hands its
TLP descriptors over from its data link layer. Posted writes go through a
4-to-8 crossbar into eight per-egress queues of two SRAMs each and on to
the fabric scheduler. Non-posted requests and completions wait in their
port until every earlier posted write of that port to the same egress has
left, and then go out on the port's fabric bus. The block is a top,
`sitar_ord`, holding four copies of one hardened partition, `ord_port`, and
16 `fakeregfile_128x64` macros.


**Release 1.2 is commit `8f91528`.** It adds islands of spare cells to
both levels, so that a later change can be made in the metal layers alone
(`doc/spec.rst`, "Release 1.2 spare cells"). The partition holds 24
islands and the top 54, each spare with a tie cell of its own, 1.6% and
1.7% of the levels' cell area, with every logic cell within 30 um of an
island. The spares were added as stages of their own on the released
databases: the routed 1.0 partition and the routed 1.1 top, whose RTL,
scripts and databases stay as they were. No cell of either start moved,
changed or went away. The tie nets were routed with every other wire held,
so the partition kept every wire of 1.0 and its rebuilt views equal 1.0's.
At the top, 23 islands found no place clear of the band's M2 wires, so the
stage named the 916 nets over them and routed those again (809 came out
changed), which cost the top 3.9 ps of setup slack.
A trial on a scratch copy of the 1.2 top claimed a spare flop with its
load enable in a metal-only change (`runs/2026-12-21-spares.rst`). A clean
checkout of the commit was built with `make SIGNOFF_FLAGS=--release
signoff`, which builds 1.0 and 1.1, adds the spares, signs off both levels
under the release bars and runs the own checks, in 41 minutes.
Later commits add records and documents.

**The top is not signed off.** The partition `ord_port` ends
`SIGNOFF PASS` under the release bars. The top, signed off with
`signoff/sitar_ord_spares.toml`, passes every check but one,
`sdc`, which fails on four items: `SIGNOFF OPEN` with `--record` (30
passed), and `SIGNOFF FAIL` under the release bars, which allow nothing
open (31 passed). Those items are
the link budgets. Sign-off's check reads them against the top's own
registers, which `lclkN` doesn't reach, and can't read them as the
requirements give them, from the partitions' link registers. This is a
fault of the command, listed in `signoff/pending` with a `tool:` reason,
as it was for 1.0 and 1.1, and sign-off 1.6d refused the budgets again
in this release. Flat timing of both levels' layouts stands in and meets
the link budgets in both modes at every corner. Every own check passes on
the 1.2 layouts.

Releases 1.1 (commit `4209bf4`) and 1.0 (commit `9bb1e46`) still build
from this commit, since `make` builds their databases first, and their
configurations are unchanged. On this commit's working build, whose 1.0
and 1.1 layouts equal the release build's, `make signoff-1.1` ended with
the partition `SIGNOFF PASS`, the 1.1 top `SIGNOFF OPEN` (30 passed, only
its `sdc` rows open) and the own checks 7 of 7, and `make signoff-1.0`
with the partition `SIGNOFF PASS`, the 1.0 top `SIGNOFF OPEN` (29 passed,
only its `sdc` rows open) and the own checks 7 of 7 (`doc/release.rst`).

![Top of release 1.2 with its spare islands](doc/images/sitar_ord_spares.png)

*The top `sitar_ord` of release 1.2 (332.6 x 166.3 um) with its 54 spare
islands marked and named: the four partitions on the south edge above the
strip of rows for the link ports' buffers, the band with the top's cells
above them, and the 16 SRAMs in mirrored pairs along the north edge.
`doc/images/ord_port_spares.png` shows the partition (72.0 x 105.3 um)
with its 24 islands, `doc/images/sitar_ord_lane_hold_patch.png` the 1.1
ECO's cells and nets, and `doc/images/sitar_ord_clock.png` the top's
clock tree with the SRAM taps, the partition clock pins and the scoreboard
registers marked. `make pictures` draws them, here from the working build, whose layouts
equal the release build's (the DEFs byte for byte, the GDS apart from
their time stamps).*

## Changes since 1.1

| change | where |
|---|---|
| spare islands in the partition: 24 islands of 24 cells (4 scan flops with load enables, gates and 2 buffers), each cell with its own tie cell | `flow/stage_spares.tcl`, `flow/ord_port/spares.tcl` |
| spare islands in the top: 54 islands, a cluster of 8 flops at the register block, 15 islands with 8 buffers along the band | `flow/sitar_ord/spares.tcl` |
| tie nets and changed nets routed with every other wire held, spliced into the start's DEF | `flow/eco/hold_wires.tcl` |
| each level's own sign-off configuration, with a frozen table against its start and goals; the top also carries the lane hold faults as fault entries | `signoff/ord_port_spares.toml`, `signoff/sitar_ord_spares.toml`, `signoff/sitar_ord_spares.faults.toml` |
| scan shift counts unclaimed spares apart and still fails on any other flop off a chain | `scripts/scan_shift.tcl`, `scripts/scan_spares.tcl` |
| spare distance, area, mix and tie check, and the spare list of each level | `scripts/spare_check.tcl`, `make spares-LEVEL` |
| the partition's 1.2 views against 1.0's, table by table | `scripts/compare_views.py`, `make compare-partition-views` |
| a metal-only trial on a scratch copy of the top | `flow/stage_trial.tcl`, `signoff/sitar_ord_trial.toml`, `make trial` |
| the 1.2 views of both levels, with `LEVEL_spares.txt` | `make views` |

## Targets and results

Every figure is from the release build of 1.2, a clean checkout of commit
`8f91528` built with `make SIGNOFF_FLAGS=--release signoff`
(`runs/2026-12-21-spares.rst`), unless the row names another run.
"Sign-off" is the whole `signoff run` of the level on that build: the
partition's with `signoff/ord_port_spares.toml`, the top's with
`signoff/sitar_ord_spares.toml`. "Own" is `make own-checks` on the same
build, and "flat" its flat timing of both levels' layouts. "Bench" is the
top-level testbench on the patched RTL of 1.1. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 3% uncertainty, hold at the
fast corner. Figures on SRAM paths rest on the macros' typical view and
are estimates.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| Throughput, uniform workload | at least 3.0 descriptors per cycle | | 3.93 | bench `+test=workload` |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | estimates 20,000 and 17,000 cells, locked ceilings 40,000 and 34,000 | 19,606 at 30 wait entries | 27,617 (62% over the estimate) | sign-off's size check |
| Cells of the whole block | about 97,000 placed | 26,795 placed each, 1,152 of them spares and their ties (19,600 logic cells) | 51,224 placed in the top, 1,960 of them spares and their ties (27,617 logic cells); 106,017 logic cells and 158,404 placed cells in all, taps, buffers, hold cells and spares included | sign-off |
| Setup slack | at least 0; 1.2 within 20 ps of 1.1 | +22.0 ps (1.1: +22.0) | +22.1 ps (1.1: +26.0) | sign-off |
| Hold slack | at least 0; 1.2 within 20 ps of 1.1 | +11.1 ps (1.1: +11.0) | +11.6 ps (1.1: +11.6) | sign-off |
| Flat timing, both levels, both modes, SS, TT, FF | setup and hold met | | setup +15.6 ps (func SS), hold +11.4 ps (FF) | flat |
| Link budgets, 400 ps from the partitions' link registers | met | | setup +147.2 ps at SS, hold +30.0 ps at FF | flat (sign-off's sdc check open, see below) |
| Skew, sign-off's figure | | 19.3 ps | 62.1 ps over all registers, the +40 ps group among them | sign-off |
| Skew without the offset groups | 80 ps in a level, 100 ps across | 22.1 ps | 33.6 ps in the top, 42.5 ps flat over 30,235 registers | own, flat |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 9.9 ps | 13.6 ps; scheduler group -16.2 to +12.7 ps | sign-off, own |
| Insertion delay | 350 ps partition, 600 ps block | 240.2 ps | 386.0 ps in the top, 394.8 ps flat | own, flat |
| SRAM read data into the scoreboard, the top's tightest loop | setup met | | +26.5 ps (1.1: +34.9 ps) | `make offset-analysis-sitar_ord OFFSET_STAGE=spares`, working build |
| Planned offsets, each register within 20 ps | SRAM clocks -80 ps, scoreboard +40 ps | | SRAM clocks -86.1 ps (-93.9 to -74.9); scoreboard +43.7 ps (+40.7 to +54.6) | own |
| Hold buffers | under 10% of cell area | 5.82% | 4.71% | own |
| SLVT cells | at most 25% | 3.8% | 12.0% | own |
| Static IR drop | 1% partition, 2% top | 0.09% | 1.55% | sign-off |
| Power, uniform workload at TT | | 4.67 mW | 170.9 mW for the top with its SRAMs (155.0 mW in the SRAMs), about 190 mW with the four partitions, whose views carry no power | sign-off |
| Starting utilization | 58% partition, 52% top | 57.9% | 52.2% of the band's rows | own |
| Finished utilization with the spares | reported | 68.0% of the core (66.5% without) | 38.6% of the core outside macros and partitions (37.7% without) | own `spares-LEVEL` |
| Die area | 7,580 and 55,325 um2 at most | 7,579.7 um2 | 55,324.7 um2 | sign-off |
| Channels between partitions | at most 12 um | | 4 um | floorplan |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Timing views against the layout | within 3 ps | | 2.33 ps at most | own `check-views` |
| Partition views of 1.2 against 1.0's | 1% or 0.5 ps, insertion 0.5 ps | every table within 0.43 ps, pins within 0.1%, insertion within 0.1 ps, LEF equal | | own `compare-partition-views` |
| Mutants caught | 85% of 30, 70% of 20 in control | 97%, 90% | 97%, 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Faults planted in the lane hold logic | each caught | | 9 of 9, by the `lane_hold` run | sign-off's faults check |
| Spare islands, distance of every logic cell | within 30 um | 24 islands, 28.6 um at most | 54 islands, 27.6 um at most | own `spares-LEVEL` |
| Spare area, ties aside | 1% to 3% of the cell area | 77.68 um2, 1.63% | 115.31 um2, 1.71% | own `spares-LEVEL` |
| Spare mix | 2 flops an island with load enables and gates, 8 flops at the register block, 8 buffers every 27 um along the band | every island | every island; 8 flops in `r3c0`; 15 band islands, 25.4 um apart at most | own `spares-sitar_ord` |
| Frozen against the start (1.0 partition, 1.1 top) | ports, pins, pin order, outline, placement, clock tree and logic kept, spares excepted | all kept | all kept | sign-off's frozen check |
| Cells added, removed, resized, moved | 1,152 and 1,960; 0, 0, 0 | 1,152, 0, 0, 0 | 1,960, 0, 0, 0 | sign-off's goals |
| Nets rerouted | the new tie nets and the nets that the stage names | 576, the tie nets alone | 1,789: 980 tie nets and 809 of the 916 named | sign-off's goals |
| Trial: a spare flop claimed in a metal-only change | base layers kept, timing met, scan shift passes | | base layers kept, timing met but the sdc rows, scan shift passes, leaf moved by 1.1 ps at most | `make trial`, its sign-off and own checks |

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
| `eco/` | the release 1.1 change as patches to a copy of the RTL, model and bench, and that copy's design description |
| `model/` | the reference model, the SRAM's simulation model and the Murphi models |
| `tb/` | the top-level testbench, unit benches and the benches of the own checks |
| `constraints/` | SDC for both levels in the functional and shift modes |
| `flow/` | the layout flow, with per-level settings, the lane hold ECO stage, the spare stage and the metal-only trial (`flow/README.rst`) |
| `scripts/` | the floorplan, scan, target, spare, view and flat timing checks, the pictures and the model runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something and `signoff.csv`, the figures of the last recorded sign-off |
| `tools/` | everything that names the installed tools, with their versions (`tools/README.rst`) |
| `tests/cases/` | bad inputs that the project's own checks must fail on, and the faults planted in the lane hold logic |

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME` and the `signoff` command, which is the project's sign-off.
`make` builds under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks of the 1.2 top on the patched design of 1.1, the 1.2 partition's lock, design and coverage, synthesis, the partition through placement, equivalence of that netlist, the early checks of both levels with their 1.2 configurations and the floorplan check |
| `make signoff` | release 1.2: both levels from the RTL to GDS, the lane hold ECO, the spare stages and the views, the whole sign-off of the 1.2 partition and then of the 1.2 top, then the own checks on the 1.2 layouts (41 minutes on 15 cores). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars, in a run of its own after the record |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 or 1.0, with their own configurations, views in `build/LEVEL/views-1.1` or `views-1.0`, and the own checks on their layouts |
| `make views` | the hand-off views of release 1.2 in `build/LEVEL/views`: GDS, LEF, netlist, Liberty, SPEF and clock insertion for each corner, SDC for both modes, scan chains, pin order and the spare list |
| `make spares` | the spare stages of both levels and their views, after the 1.0 layouts and the lane hold ECO (`make lane-hold`, after `make eco-source` and `make eco-synth`) |
| `make trial` | the metal-only trial on a scratch copy of the 1.2 top, in `build/sitar_ord/trial`; `signoff run signoff/sitar_ord_trial.toml --only frozen,timing` checks it |
| `make own-checks` | scan shift through every chain of both levels, the four-state check, the target reports, flat timing in both modes at three corners, the top's timing views against its layout, and for 1.2 the spare checks of both levels and the partition's views against 1.0's |
| `make offset-analysis-sitar_ord` | slack on both sides of the clock offset groups, their hold cells and every group's achieved offset; `OFFSET_STAGE=spares` or `trial` for the 1.2 top or the trial |
| `make pictures` | the finished layouts, the ECO top with its patch marked, both levels' spare islands and the top's clock tree, into `doc/images` |
| `make bench` | every bench run on the 1.0 RTL in both simulators; `make eco-bench` on the patched RTL |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make synth` | both levels' netlists |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

## Open items

`signoff/pending` lists what is open, each row with its reason and run:

- The top's `sdc` check is open on the link budgets in both modes
  (`input_delay/func`, `output_delay/func`, `input_delay/shift`,
  `output_delay/shift`, and the same four in the early run), for 1.2
  under `sitar_ord_spares`, for the trial under `sitar_ord_trial`, for
  1.1 under `sitar_ord_lane_hold` and for 1.0 under `sitar_ord`. The
  check reads each port budget against the mean clock arrival at the
  level's own registers. At the top `lclkN` reaches only the partitions,
  which the check reads as timing views, so a budget that counts from the
  partitions' link registers, as the requirements give it, reads as
  [0.1386, 0.5386] ns in place of [0, 0.4] ns. The constraints keep the
  requirements' reference, and flat timing meets the link budgets at every
  corner in both modes. These rows begin with `tool:`, and sign-off 1.6d
  refused the same budgets again on the 1.2 top. For the same reason the
  top's `signoff run --release`, which allows nothing open, ends
  `SIGNOFF FAIL` with only `sdc` failed, so the top is not signed off.

Nothing else is open. The size of the top, 27,617 cells against the
requirements' estimate of 17,000, is within the locked ceiling and is
explained in `doc/spec.rst`.

The known gaps of the testbench and the mutants that survive are listed in
`doc/verification.rst`.
