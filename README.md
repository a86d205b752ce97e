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

**The design is not signed off.** This is the trial netlist: RTL,
testbench, models, constraints and both levels placed. Clock trees,
routing, GDS and the whole sign-off run are the next step, and every open
item stands in `signoff/pending`.

![Placed partition](doc/images/ord_port_place.png)

*The partition `ord_port` after placement (72.0 x 105.6 um), link pins on
the south edge and everything else north. The top's floorplan is in
`doc/images/sitar_ord_place.png`.*

## Targets and results

Figures come from commit `TRIAL_COMMIT` unless a row says otherwise. Slack
is at the slow corner (SS, 0.63 V, 100 C) with 5% derate and 3%
uncertainty; before a clock tree it uses ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, uniform workload | at least 3.0 descriptors per cycle | 3.93 | bench `+test=workload`, RTL |
| Grant to descriptor at the pins | at most 4 cycles | 2 | bench, every run |
| Partition size | about 20,000 cells | 19,694 at 30 wait entries | `runs/2026-12-20-sizing.rst` |
| Top's own size | about 17,000 cells | 27,459 (61% over) | `runs/2026-12-20-sizing.rst` |
| Setup, partition | slack at least 0 | +45.9 ps at placement | `runs/2026-12-20-trial-placement.rst` |
| Setup, top | slack at least 0 | +63.8 ps at placement | `runs/2026-12-20-trial-placement.rst` |
| Hold at the fast corner | slack at least 0 | not measured, no clock tree | |
| Skew | 80 ps in a level, 100 ps across | not measured | |
| Insertion delay | 350 ps partition, 600 ps block | not measured | |
| Planned offsets | within 150 ps, achieved within 20 ps of plan | planned -80 ps (SRAM clocks) and +40 ps (scoreboard) from the slack on both sides at placement; not built yet | |
| Hold buffers | under 10% of cell area | not measured | |
| SLVT cells | at most 25% | 3.2% partition, 7.6% top | targets report, placement |
| Static IR drop | 1% partition, 2% top | not measured | |
| Starting utilization | 58% partition, 52% top | 58.0%, 52.2% | targets report, placement |
| Channels between partitions | at most 12 um | 4 um | floorplan |
| Routing layers | M5 partition, M7 top | set, not yet routed | floorplan check |

## What is here

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), integration notes, the design review table and the ordering models |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model, the SRAM's simulation model and the Murphi models |
| `tb/` | the top-level testbench, unit benches and the benches of the own checks |
| `constraints/` | SDC for both levels in the functional and shift modes |
| `flow/` | the layout flow, with per-level settings (`flow/README.rst`) |
| `scripts/` | the floorplan, scan, target and flat timing checks, and the model runs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the installed tools, with their versions (`tools/README.rst`) |
| `tests/cases/` | bad inputs that the project's own checks must fail on |

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME` and the `signoff` command, which is the project's sign-off.
`make` builds under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test: sign-off's lock, design, bench and mutant checks, synthesis, the partition through placement, equivalence of that netlist, the early checks of both levels and the floorplan check |
| `make bench` | every bench run on RTL in both simulators |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make synth` | both levels' netlists |
| `make place-ord_port`, `make place-sitar_ord` | each level through placement |
| `make scan-shift-ord_port`, `make xcheck`, `make targets-ord_port`, `make flat-timing` | the project's own checks |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

## State

The RTL is not frozen yet. The specification, reference model, RTL and
testbench are complete at full size, and the bench passes all twelve runs.
Mutant testing catches 25 of 30 drawn mutants (85% needed), and coverage
has not been measured. Both levels are synthesized and placed on the
designed floorplan. The top's first placements missed setup because only
design-rule buffering ran at placement; the placement stage now repairs
setup. Everything that `signoff` judges after placement is open and listed
in `signoff/pending`.
