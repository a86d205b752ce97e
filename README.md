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

**The design is not signed off.** Both levels have been taken through
clock tree, routing and GDS, and the whole sign-off has run once on each.
The partition is clean but for two items; the top fails on hold at the
link ports, missing port buffers, slew, and router shorts at the SRAM pin
edges. Every open item stands in `signoff/pending` with its figure. The RTL
is not frozen yet.

![Placed partition](doc/images/ord_port_place.png)

*The partition `ord_port` after placement (72.0 x 105.6 um), link pins on
the south edge and everything else north. `doc/images/sitar_ord_place.png`
shows the top's floorplan: four partitions on the south edge and the 16
SRAMs in mirrored pairs along the north edge.*

## Targets and results

Each figure names its run. "Sign-off" is the first whole `signoff run` of
the level (`runs/2026-12-20-ord_port-signoff.rst` and
`runs/2026-12-20-sitar_ord-signoff.rst`), made on layouts built just before
commit `7a257f7`: the top still held its crossbar in a region, and the
partition had not yet got its input buffers. "Bench" is the top-level
testbench on RTL at the same commit. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derate and 3% uncertainty, hold at the fast corner. SRAM
path figures rest on the macros' typical view and are estimates.

| target | limit | partition `ord_port` | top `sitar_ord` | run |
|---|---|---|---|---|
| Throughput, uniform workload | at least 3.0 descriptors per cycle | | 3.93 | bench `+test=workload` |
| Grant to descriptor at the pins | at most 4 cycles | | 2 | bench, every run |
| Size | about 20,000 and 17,000 cells | 19,694 at 30 wait entries | 27,459 (61% over) | `runs/2026-12-20-sizing.rst` |
| Setup slack | at least 0 | +21.0 ps | +7.5 ps | sign-off |
| Hold slack at FF | at least 0 | +12.0 ps | **-99.2 ps** (link inputs) | sign-off |
| Skew | 80 ps in a level, 100 across | 25.7 ps | 101.2 ps over all registers, the +40 ps group among them; without it not measured | sign-off |
| Port registers from their mean | 30 ps (sign-off), 25 ps planned | 15.0 ps | 29.0 ps | sign-off |
| Insertion delay | 350 ps partition, 600 ps block | 212.5 ps | 336.9 ps | sign-off |
| Planned offsets | within 150 ps; achieved within 20 ps | | SRAM clocks -85.2 ps (plan -80), scoreboard +37.8 ps (plan +40) at SS | `runs/2026-12-20-sitar_ord-cts.rst` |
| Hold buffers | under 10% of cell area | about 7% | not measured | `runs/2026-12-20-ord_port-route.rst` |
| SLVT cells | at most 25% | 3.2% | 7.6% | placement, targets report |
| Static IR drop | 1% partition, 2% top | 0.08% | 1.94% | sign-off |
| Starting utilization | 58% partition, 52% top | 58.0% | 52.2% | targets report |
| Channels between partitions | at most 12 um | | 4 um | floorplan |
| Router and DRC markers | none | 0 and 0 | **2,880 and 162** | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | 93%, 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |

Die outlines: partition 72.0 x 105.6 um, top 315.7 x 157.7 um (2:1).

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
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks, synthesis, the partition through placement, equivalence of that netlist, the early checks of both levels and the floorplan check |
| `make bench` | every bench run on RTL in both simulators |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make synth` | both levels' netlists |
| `make place-ord_port`, `make place-sitar_ord` | each level through placement |
| `make scan-shift-ord_port`, `make xcheck`, `make targets-ord_port`, `make flat-timing` | the project's own checks |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

## State

The specification, reference model, RTL and testbench are complete at full
size, and the bench passes all twelve runs. `doc/verification.rst` lists
the mutants that survive and the bench's known gaps. The RTL is not frozen:
the redundant barrier-valid bit of the wait entries is to be removed first,
and the top's layout faults may call for RTL changes. The next work is the
top's floorplan along the south edge (rows for the link port buffers and
hold buffers) and around the SRAM pin edges, then a second whole sign-off
of both levels with `--record`.
