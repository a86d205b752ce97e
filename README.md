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

**Release 1.1 is commit `4209bf4`.** It adds one register, `LANE_HOLD`
at 0x030, which stops chosen scheduler lanes from asking for grants while
the far side of the fabric retrains, without a core reset and without
losing or reordering a descriptor (`doc/interface.rst`, "Lane hold"). The
change is an ECO on the routed top of release 1.0: the 1.0 RTL, scripts
and database stay as they were, the RTL change is a patch in `eco/`, and
`flow/stage_lane_hold.tcl` puts 64 cells at the inputs of the registers
that change, with every 1.0 cell fixed in place. The partition is not
touched. A clean checkout of the commit was built with
`make SIGNOFF_FLAGS=--release signoff`, which applies the ECO, signs off
both levels under the release bars and runs the own checks, in 52 minutes
(`runs/2026-12-21-lane-hold.rst`). Later commits add records, documents
and a helper shared by the picture scripts.

**The top is not signed off.** The partition `ord_port` ends
`SIGNOFF PASS` under the release bars. The top, signed off as the ECO
with `signoff/sitar_ord_lane_hold.toml`, passes every check but one,
`sdc`, which fails on four items: `SIGNOFF OPEN` with `--record` (29
passed), and `SIGNOFF FAIL` under the release bars, which allow nothing
open (30 passed). Those
items are the link budgets. Sign-off's check reads them against the top's
own registers, which `lclkN` doesn't reach, and can't read them as the
requirements give them, from the partitions' link registers. This is a
fault of the command, listed in `signoff/pending` with a `tool:` reason,
as it was for 1.0. Flat timing of both levels' layouts stands in and
meets the link budgets in both modes at every corner. Every own check
passes on the 1.1 layouts.

Release 1.0 is commit `9bb1e46`, and it still rebuilds: `make` builds the
1.0 database first, and `make signoff-1.0` signs it off with its own
configuration (`doc/release.rst`).

![Top of release 1.1](doc/images/sitar_ord_lane_hold.png)

*The top `sitar_ord` of release 1.1 after the ECO (332.6 x 166.3 um): the
four partitions on the south edge above the strip of rows for the link
ports' buffers, the band with the top's cells above them, and the 16
SRAMs in mirrored pairs along the north edge.
`doc/images/sitar_ord_lane_hold_patch.png` marks the ECO's cells and
nets, `doc/images/ord_port_finish.png` shows the partition (72.0 x
105.3 um), and `doc/images/sitar_ord_clock.png` the top's clock tree with
the SRAM taps, the partition clock pins and the scoreboard registers
marked. `make pictures` draws them, here from a build whose layouts
equal the release build's byte for byte.*

## Changes since 1.0

| change | where |
|---|---|
| `LANE_HOLD` at 0x030: eight bits, one per lane, that hold `sched_req[E]` low from the end of the APB write; reset by `core_rst_n` | `eco/lane_hold_rtl.patch`, `doc/interface.rst` |
| the ECO on the 1.0 top: 64 cells, 148 repair buffers, no 1.0 cell moved, resized or removed | `flow/stage_lane_hold.tcl`, `flow/sitar_ord/lane_hold.tcl` |
| the bench's `lane_hold` run, and the unlisted probe of `registers` moved to 0x034 | `eco/lane_hold_bench.patch`, `doc/verification.rst` |
| the top's own sign-off configuration, with a frozen table against the 1.0 layout and goals on its figures | `signoff/sitar_ord_lane_hold.toml` |
| flat timing accounts for every driver without parasitics and fails on a missing level | `scripts/flat_timing.tcl` |
| the 1.1 views of the top in `build/sitar_ord/views`; the partition's views are those of 1.0 | `make views` |

## Targets and results

Every figure is from the release build of 1.1, a clean checkout of commit
`4209bf4` built with `make signoff` (`runs/2026-12-21-lane-hold.rst`).
"Sign-off" is the whole `signoff run` of the level on that build: the
partition's with `signoff/ord_port.toml`, the top's with
`signoff/sitar_ord_lane_hold.toml`. "Own" is `make own-checks` on the same
build, and "flat" its flat timing of both levels' layouts. "Bench" is the
top-level testbench on the patched RTL. Setup slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and 3% uncertainty, hold at the fast
corner. Figures on SRAM paths rest on the macros' typical view and are
estimates.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| Throughput, uniform workload | at least 3.0 descriptors per cycle | | 3.93 | bench `+test=workload` |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | estimates 20,000 and 17,000 cells, locked ceilings 40,000 and 34,000 | 19,606 at 30 wait entries | 27,617 (62% over the estimate) | sign-off's size check |
| Cells of the whole block | about 97,000 placed | 25,643 placed each (19,600 logic cells) | 49,264 placed in the top (27,617 logic cells); 106,017 logic cells and 151,836 placed cells in all, taps, buffers and hold cells included | sign-off |
| Setup slack | at least 0 | +22.0 ps | +26.0 ps | sign-off |
| Hold slack | at least 0 | +11.0 ps | +11.6 ps | sign-off |
| Flat timing, both levels, both modes, SS, TT, FF | setup and hold met | | setup +15.5 ps (func SS), hold +11.4 ps (FF) | flat |
| Link budgets, 400 ps from the partitions' link registers | met | | setup +151.6 ps at SS, hold +30.1 ps at FF | flat (sign-off's sdc check open, see below) |
| Skew, sign-off's figure | | 19.3 ps | 61.9 ps over all registers, the +40 ps group among them | sign-off |
| Skew without the offset groups | 80 ps in a level, 100 ps across | 22.1 ps | 33.8 ps in the top, 42.5 ps flat over 30,235 registers | own, flat |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 9.9 ps; every group within 11 ps | 13.8 ps; scheduler group -16.3 to +12.8 ps | sign-off, own |
| Insertion delay | 350 ps partition, 600 ps block | 240.1 ps | 386.0 ps in the top, 394.8 ps flat | own, flat |
| Planned offsets, each register within 20 ps | SRAM clocks -80 ps, scoreboard +40 ps | | SRAM clocks -86.0 ps (-93.8 to -74.7); scoreboard +43.8 ps (+40.9 to +54.5) | own |
| Hold buffers | under 10% of cell area | 5.95% | 4.82% | own |
| SLVT cells | at most 25% | 4.0% | 12.5% | own |
| Static IR drop | 1% partition, 2% top | 0.09% | 1.55% | sign-off |
| Power, uniform workload at TT | | 4.67 mW | 170.9 mW for the top with its SRAMs (155.0 mW in the SRAMs), about 190 mW with the four partitions, whose views carry no power | sign-off |
| Starting utilization | 58% partition, 52% top | 57.9% | 52.2% of the band's rows | own |
| Die area | 7,580 and 55,325 um2 at most | 7,579.7 um2 | 55,324.7 um2 | sign-off |
| Channels between partitions | at most 12 um | | 4 um | floorplan |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Timing views against the layout | within 3 ps | | 1.99 ps at most | own `check-views` |
| Mutants caught | 85% of 30, 70% of 20 in control | 97%, 90% | 97%, 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| ECO: frozen against the 1.0 layout | ports, pins, pin order, outline and placement kept | | all kept, no exception | sign-off's frozen check |
| ECO: cells added, removed, resized, moved | at most 300, 0, 0, 0 | | 212, 0, 0, 0 | sign-off's goals |
| ECO: nets rerouted | at most 1,800 | | 1,196 | sign-off's goals |
| ECO: SRAM read data into the scoreboard, the top's tightest loop | setup met | | +34.8 ps before, +34.9 ps after | `make offset-analysis-sitar_ord` |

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
| `flow/` | the layout flow, with per-level settings and the ECO stage (`flow/README.rst`) |
| `scripts/` | the floorplan, scan, target and flat timing checks, and the model runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something and `signoff.csv`, the figures of the last recorded sign-off |
| `tools/` | everything that names the installed tools, with their versions (`tools/README.rst`) |
| `tests/cases/` | bad inputs that the project's own checks must fail on |

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME` and the `signoff` command, which is the project's sign-off.
`make` builds under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks on the patched design of 1.1, the partition's lock, design and coverage, synthesis, the partition through placement, equivalence of that netlist, the early checks of both levels and the floorplan check |
| `make signoff` | both levels from the RTL to GDS, the ECO on the 1.0 top and the views, the whole sign-off of the partition and then of the ECO top, then the own checks on the finished layouts (52 minutes on 15 cores). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars, in a run of its own after the record |
| `make signoff-1.0` | the same for release 1.0: its top with `signoff/sitar_ord.toml`, its views in `build/sitar_ord/views-1.0`, the own checks on its layout |
| `make views` | the hand-off views in `build/LEVEL/views`, the top's from the ECO layout: GDS, LEF, netlist, Liberty, SPEF and clock insertion for each corner, SDC for both modes, scan chains and pin order |
| `make lane-hold` | the ECO on the finished 1.0 top, into `build/sitar_ord/eco`, after `make eco-source` (the patched copy in `build/eco/src`) and `make eco-synth` (its netlist) |
| `make own-checks` | scan shift through every chain of both levels, the four-state check, the target reports, flat timing in both modes at three corners, and the top's timing views against its layout |
| `make offset-analysis-sitar_ord` | slack on both sides of the clock offset groups, their hold cells and every group's achieved offset |
| `make pictures` | the finished layouts, the ECO top with its patch marked and the top's clock tree, into `doc/images` |
| `make bench` | every bench run on the 1.0 RTL in both simulators; `make eco-bench` on the patched RTL |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make synth` | both levels' netlists |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

## Open items

`signoff/pending` lists what is open, each row with its reason and run:

- The top's `sdc` check is open on the link budgets in both modes
  (`input_delay/func`, `output_delay/func`, `input_delay/shift`,
  `output_delay/shift`, and the same four in the early run), for 1.1
  under `sitar_ord_lane_hold` and for 1.0 under `sitar_ord`. The check
  reads each port budget against the mean clock arrival at the level's own
  registers. At the top `lclkN` reaches only the partitions, which the
  check reads as timing views, so a budget that counts from the
  partitions' link registers, as the requirements give it, reads as
  [0.1385, 0.5385] ns in place of [0, 0.4] ns. The constraints keep the
  requirements' reference, and flat timing meets the link budgets at every
  corner in both modes. These rows begin with `tool:`, and sign-off 1.6d
  refused the same budgets again on both releases. For the same reason
  the top's `signoff run --release`, which allows nothing open, ends
  `SIGNOFF FAIL` with only `sdc` failed, so the top is not signed off.

Nothing else is open. The size of the top, 27,617 cells against the
requirements' estimate of 17,000, is within the locked ceiling and is
explained in `doc/spec.rst`.

The known gaps of the testbench and the mutants that survive are listed in
`doc/verification.rst`.
