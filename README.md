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

**Both levels pass the whole sign-off.** The partition `ord_port` and the
top `sitar_ord` each ended `SIGNOFF PASS` (`runs/2026-12-21-signoff-2.rst`).
The project's own checks pass the scan shift through every chain of both
levels, the four-state check and every target of the partition. They miss
on flat setup of the link inputs across both levels (-23.7 ps at the slow
corner) and on single scoreboard registers beyond 20 ps of their planned
offset. These misses and the locked cell counts stand in `signoff/pending`
with their figures.

The RTL is frozen at commit `491850b`. A later change to `rtl/` carries its
reason in its commit message and in `doc/spec.rst`.

![Placed top](doc/images/sitar_ord_place.png)

*The top `sitar_ord` after placement (332.6 x 166.3 um): the four
partitions on the south edge above the strip of rows for the link ports'
buffers, the band with the top's cells above them, and the 16 SRAMs in
mirrored pairs along the north edge. `doc/images/ord_port_place.png` shows
the partition (72.0 x 105.3 um), link pins south and everything else
north. Both pictures are drawn by `flow/picture.tcl` from the placed
layouts of the sign-off build.*

## Targets and results

Each figure names its run. "Sign-off" is the whole `signoff run` of the
level with `--record` (`runs/2026-12-21-signoff-2.rst`). The partition's
comes from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit `4f58ec9`. That run's top failed only on IR drop, so commit
`14c175d` gave the SRAMs straps of their own, the top was rebuilt from its
grid stage on the same build, and its whole sign-off was run again. "Own"
is `make own-checks` on that final build. "Bench" is the top-level
testbench on RTL. Setup slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derate and 3% uncertainty, hold at the fast corner. Figures
on SRAM paths rest on the macros' typical view and are estimates.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| Throughput, uniform workload | at least 3.0 descriptors per cycle | | 3.93 | bench `+test=workload` |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | about 20,000 and 17,000 cells | 19,606 at 30 wait entries | 27,467 (62% over) | synthesis of the sign-off build, `runs/2026-12-20-sizing.rst` |
| Setup slack | at least 0 | +22.0 ps | +56.3 ps | sign-off |
| Hold slack | at least 0 | +11.0 ps | +11.5 ps | sign-off |
| Skew, sign-off's figure | | 19.3 ps | 62.9 ps over all registers, the +40 ps group among them | sign-off |
| Skew without the offset groups | 80 ps in a level, 100 ps across | 22.1 ps | 32.5 ps in the top, 53.7 ps flat over all 30,227 registers | own |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 9.9 ps; link, fabric, enqueue, scoreboard and control groups within 11 ps | 13.5 ps; scheduler group -15.8 to +7.4 ps | sign-off, own |
| Insertion delay | 350 ps partition, 600 ps block | 240.1 ps | 373.0 ps in the top, 394.2 ps flat | own |
| Planned offsets | SRAM clocks -80 ps, scoreboard +40 ps, each within 20 ps | | SRAM clocks -81.2 ps, pins -93.5 to -75.4; scoreboard +33.4 ps on average, single registers **+11.3 to +48.4** | own |
| Flat timing, both levels | setup and hold met | | setup **-23.7 ps** at SS on the link inputs, hold +11.3 ps at FF | own |
| Hold buffers | under 10% of cell area | 5.95% | 4.32% | own |
| SLVT cells | at most 25% | 4.0% | 9.3% | own |
| Static IR drop | 1% partition, 2% top | 0.09% | 1.44% | sign-off |
| Starting utilization | 58% partition, 52% top | 57.9% | 52.2% of the band's rows | own |
| Channels between partitions | at most 12 um | | 4 um | floorplan |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93%, 90% | 93%, 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |

Outlines from the sign-off build: the partition's die is 71.982 x 105.300 um
with a core of 69.822 x 103.140 um; the top's die is 332.640 x 166.320 um
(2:1) with a core of 328.320 x 162.000 um. The supplies enter the partition
on its 32 VDD and 33 VSS M5 straps, which sign-off feeds as ideal sources,
and the top on its 31 VDD and 31 VSS M7 straps.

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
| `runs/` | the run table, a record of each run that decided something and `signoff.csv`, the figures of the last recorded sign-off |
| `tools/` | everything that names the installed tools, with their versions (`tools/README.rst`) |
| `tests/cases/` | bad inputs that the project's own checks must fail on |

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME` and the `signoff` command, which is the project's sign-off.
`make` builds under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks, synthesis, the partition through placement, equivalence of that netlist, the early checks of both levels and the floorplan check |
| `make signoff` | both levels from the RTL to GDS and views, the whole sign-off of the partition and then of the top, then the own checks on the finished layouts (about an hour and a half on 8 cores) |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make own-checks` | scan shift through every chain of both levels, the four-state check, the target reports and flat timing, on the finished layouts |
| `make bench` | every bench run on RTL in both simulators |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make synth` | both levels' netlists |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

## Open items

`signoff/pending` lists what is open, each with its figure:

- Flat timing of both levels misses setup on the link inputs by up to
  23.7 ps at the slow corner. Sign-off at the top times the link buses from
  the edge at the `lclkN` pin and calls for about 100 ps of hold delay at
  the fast corner on each link input. Flat timing counts the same budget
  from the partitions' registers, and there the delay costs setup.
  `doc/integration.rst` states the contract that sign-off holds.
- Single scoreboard registers lie up to 28.7 ps from their planned +40 ps
  offset, while the group's mean (+33.4 ps) is within 20 ps.
- The locked planned sizes are twice the requirements' estimates, and the
  top has 27,467 cells after synthesis against the estimate of 17,000. Both levels
  together place 105,861 cells.

The known gaps of the testbench and the mutants that survive are listed in
`doc/verification.rst`.
