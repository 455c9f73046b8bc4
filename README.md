# Crux-EBC

Crux-EBC is a JPEG 2000 EBCOT code-block encoder for one 2160p30 4:2:0
channel of a broadcast video-over-IP encoder. It takes 32x32 code-blocks of
quantized wavelet coefficients one stripe column per cycle, codes every
bit-plane with three pass engines per lane (an MQ coder and a raw packer each),
and returns one terminated codeword segment per coding pass, tagged with lane,
plane and pass. It has three lanes and nine SRAM macros, a register ring node on
its own clock and a 265-bit video feedthrough, and is built flat in ASAP7 at
850 MHz with staggered-shift scan in four groups. Release 1.1 adds the
codestream byte counter `BYTES_OUT` as a functional ECO on release 1.0's routed
database.

<img src="doc/layout.png" alt="Routed layout of crux_ebc" width="480">

The routed block of release 1.1, 200.5 x 126.6 um. The SRAMs of lanes 0 and 1 sit on the
north edge and those of lane 2 on the south-west edge, and the feedthrough
crosses the macro-free centre band from north to south. The west and east pins
lie on the open spans between the macro rows.

## Targets and results

The figures come from run 10 (`runs/10_release.rst`), the release run: `make
signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder,
which signs off release 1.0's level (`crux_ebc`) and then the release 1.1 ECO
level (`crux_ebc_eco1`), followed by `make eco-handoff` and `make
eco-check-views`. The clone signed off release 1.0's level at commit 78526a5,
whose release 1.0 inputs are unchanged since, and went on at commit a4fd3c1
from the same build for the ECO level; the run record gives the details. All
four sign-off variants give SIGNOFF PASS under the release bars. Release 1.0 is commit fef3623 and release
1.1 is commit a4fd3c1; a fresh clone carries no tags, so the commits name them.

| Target | Limit | Release 1.0 (`crux_ebc`) | Release 1.1 (`crux_ebc_eco1`) |
|---|---|---|---|
| Setup, SS, `func` | slack >= 0 at 1.176 ns | +78.6 ps (C/CT/byte-out loop) | +39.6 ps (byte counter's adder) |
| Setup, SS, `shift` | slack >= 0 at 5 ns | +330.0 ps | +306.9 ps |
| Hold, FF and SS, `func` | slack >= 0 | +16.4 ps (FF), +38.8 ps (SS) | +16.4 ps (FF), +38.8 ps (SS) |
| Hold, FF and SS, `shift` | slack >= 0 | +16.4 ps (FF), +38.8 ps (SS) | +16.4 ps (FF), +38.8 ps (SS) |
| Clock skew, functional tree | 80 ps | 34.8 ps | 34.4 ps |
| Port registers from their mean arrival | 30 ps | 24.6 ps | 24.4 ps |
| New flops from their group's mean arrival (flow's extraction) | (none) | (none) | within 4.8 ps (SS) and 6.5 ps (FF) |
| SLVT share of cells | <= 25% | 2.8% (1,766 of 63,560) | 2.8% (1,812 of 63,867) |
| Static drop, functional peak | 3% at 1.25 x power, so 2.4% | VDD 1.23%, VSS 1.47% (61.1 mW) | VDD 1.23%, VSS 1.47% (61.2 mW) |
| Static drop, shift with random fill | 3% at 1.25 x power, so 2.4% | VDD 0.74%, VSS 0.73% (35.9 mW) | VDD 0.74%, VSS 0.73% (36.0 mW) |
| Staggered-shift flush of every chain, final netlist | passes | passes, 32 chains of 352 and 353 flops | passes, 32 chains of 352 to 361 flops |
| Four-state reset check, final netlist | passes | passes | passes |
| Block time, 12-plane natural-image block | <= 6,500 cycles | 5,025 cycles | 5,025 cycles |
| Rate per lane | >= 157.5 samples per 1,000 cycles | 216.7 (650 for the array) | 216.7 |
| Size | about 50,000 cells | 56,028 synthesized, 63,560 final | 56,423 synthesized, 63,867 final |
| Die area (goal at RTL freeze) | <= 25,479 um2 | 25,390 um2 (200.502 x 126.630 um) | the same outline |
| Starting utilization, outline | 52%, 1.6:1 | 52.0%, core 198.3 x 124.5 um | 52.1% on the same core |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | the same |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 98.7% and 98.9% | 98.7% and 98.9% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0% |
| ECO: cells added, removed, moved; nets routed again | 350, 0, 0; 600 | (none) | 307, 0, 0; 491 |
| ECO: ports, pins, pin order, outline, clock tree, placement, M8 and M9 against release 1.0 | unchanged | (none) | unchanged |

The ECO level's hand-off views (`make eco-handoff`) agree with each other and
keep release 1.0's pins: every pin of the abstract matches the DEF, the port
table and release 1.0's final DEF, and each of the six timing models matches
static timing of the netlist and SPEF within 1.4 ps, against a limit of 3 ps
(`make eco-check-views` in run 10).

## Status

Release 1.1 is commit a4fd3c1, signed off by run 10. Later commits change only
the documents and the run records. Release 1.0 (commit fef3623, run 8) still
builds from this repository unchanged: its RTL, testbench and layout scripts
are the same, and run 10 signed it off again from a clean clone.

Closed:

- Specification, interface and design review (`doc/`), with every review
  finding and its covering test or run, the release 1.1 rows E1 to E3
  included.
- Bit-exact reference model, cross-checked against a decoder of its own and
  against OpenJPEG, and the generated cases.
- RTL of every unit at full size, with three lanes: the first synthesis with
  four lanes gave 63,317 cells, and three lanes are nearest the 50,000-cell
  estimate (`doc/specification.rst`, Size). RTL freeze: commit 1340ba7; the
  only change since removed the unreachable third byte-out of the MQ coder
  (review row R11, commit 8ca1393). Release 1.1 changes the RTL by a patch in
  `eco/`, applied to a copy in the build folder.
- Testbench of twelve runs on the RTL and both netlists of each level,
  coverage and mutants, and a probe build whose checkers bound into the RTL
  hold the byte-out bound and check that the held-port run reaches its case.
  Release 1.1's bench is a patch too, with the run `bytes_out`.
- The flow from synthesis to GDS, with a hold ECO on the routed block that
  times both sign-off modes, macro clocks balanced to their lane's registers,
  and side pins on the open spans of each edge (`runs/07_closure.rst`).
- The release 1.1 ECO on release 1.0's routed database (`eco/`,
  `runs/09_eco_bytes_out.rst`): cones copied from the patched synthesis, the
  read path of 0x16, a clock step chosen by arrival, scan insertion off chain
  ends, repair in both modes at SS and FF, incremental routing, with its own
  sign-off configuration, `[frozen]` table and goals.
- Hand-off views of both levels, scan description, view check, drop maps with
  their scale and bumps, and integration notes (`doc/integration.rst`).

Open:

- Power and drop are estimates: the SRAM figures are the specification's
  estimates added to the SRAMs' own Liberty, and the SRAMs have typical-only
  views.
- DRC runs as sign-off draws it, on a sample of the die's windows.
- The timing models cannot carry the block's exceptions: the resets get a
  plain setup arc, and scan inputs whose chain starts in the ring node get
  plain arcs against `ring_clk` in functional mode (`doc/integration.rst`).
- Two surviving mutants are shown unobservable at the ports, and two hand-made
  mutants of the new logic as well (`tb/README.rst`).
- The plan's twelve macros are nine with three lanes.
- Release 1.1's chains are no longer within one flop of each other: group 3's
  eight chains hold the 66 new flops (360 and 361 flops against 352 and 353),
  which costs 2.3% of shift time (`doc/specification.rst`).
- The release 1.0 hold ECO stage (`flow/eco.tcl`) calls a repair command of
  the layout tool that OpenROAD lacks (`tools/README.rst`). It stays as it is,
  since release 1.0's scripts must rebuild its database; the release 1.1 ECO
  stages use OpenROAD's commands only.

## Tools

Synthesis, place and route, simulation and equivalence run on the tools that
`tools/README.rst` names, with their versions and the step each runs. The
project also needs OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and the
machine's `signoff` command, which is the project's sign-off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `crux_ebc.sv` is the top |
| `sim/` | simulation models of the two SRAM macros and of the kit cells the RTL instantiates |
| `model/` | bit-exact reference model, its self-checks and the case generator |
| `tests/cases/` | generated test inputs and expected codestreams |
| `tests/unit/` | unit testbenches of the pass engine, the lane and the periphery |
| `tb/` | top-level testbench, four-state reset check, staggered-shift scan simulation |
| `constraints/` | SDC by mode: `func`, `shift` and the layout flow's |
| `flow/` | layout stages from floorplan to GDS and the hand-off views, with their settings |
| `tools/` | synthesis script, tool commands and versions (see `tools/README.rst`) |
| `scripts/` | CI runner, floorplan and scan check, target checks, clock report |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `eco/` | release 1.1: RTL and testbench patches, the cone list's generator and the ECO stages |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Building and testing


| Command | What it does |
|---|---|
| `bash .ci/run` | the test command and CI: model checks, unit benches, probe build of the top-level bench, sign-off of lock, design, bench, coverage and mutants, the patched synthesis with the same checks and early sign-off for the ECO level, the flow through global placement with its checks, equivalence of its netlist with the RTL, early sign-off, floorplan and scan check, four-state reset check, staggered-shift flush and target checks (about 30 minutes) |
| `make place` | synthesis through detailed placement |
| `make gds` | the whole flow to the routed database and GDS |
| `make signoff` | both sign-off variants (functional peak and shift power) of release 1.0's level and then of the ECO level, each followed by the staggered-shift flush, the four-state reset check and the target checks on its final netlist; `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`: database, GDS, abstract LEF in the port table's order, a timing model per mode and corner, netlist, SPEF, constraints as written and as resolved, scan description |
| `make check-views` | the view check of `build/handoff/` (about 13 minutes) |
| `make port-timing`, `make clock-report` | port hold and setup by port group, mode and corner, and clock arrival by group and at every macro, on the final database |
| `make bench-probes` | every top-level run with the checkers bound into the RTL, and two runs that must fail |
| `make eco` | the release 1.1 ECO on release 1.0's final database: patched sources and their synthesis, the ECO stages, GDS and clock report, in `build/crux_ebc_eco1/` |
| `make eco-handoff`, `make eco-check-views` | the ECO level's hand-off views and their check, with the abstract's pins held to release 1.0's |

`build/` holds every result and is never committed.
