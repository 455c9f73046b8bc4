# Crux-EBC

Crux-EBC is a JPEG 2000 EBCOT code-block encoder for one 2160p30 4:2:0
channel of a broadcast video-over-IP encoder. It takes 32x32 code-blocks of
quantized wavelet coefficients one stripe column per cycle, codes every
bit-plane with three pass engines per lane (an MQ coder and a raw packer each),
and returns one terminated codeword segment per coding pass, tagged with lane,
plane and pass. It has three lanes and nine SRAM macros, a register ring node on
its own clock and a 265-bit video feedthrough, and is built flat in ASAP7 at
850 MHz with staggered-shift scan in four groups.

<img src="doc/layout.png" alt="Routed layout of crux_ebc" width="480">

The routed block, 200.5 x 126.6 um. The SRAMs of lanes 0 and 1 sit on the
north edge and those of lane 2 on the south-west edge, and the feedthrough
crosses the macro-free centre band from north to south. The west and east pins
lie on the open spans between the macro rows.

## Targets and results

The figures come from run 8 (`runs/08_release.rst`), the release run: `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit fef3623 with
an empty build folder. Both sign-off variants give SIGNOFF PASS under the
release bars, with every figure within the recorded bounds: the functional peak
(`crux_ebc-func`) and the scan shift (`crux_ebc-shift`). Commit fef3623 is
release 1.0 (tag `v1.0`).

| Target | Limit | Measured |
|---|---|---|
| Setup, SS, `func` | slack >= 0 at 1.176 ns | +78.6 ps (C/CT/byte-out loop +77.3 ps on the flow's extraction) |
| Setup, SS, `shift` | slack >= 0 at 5 ns | +330.0 ps |
| Hold, FF and SS, `func` | slack >= 0 | +16.4 ps (FF), +38.8 ps (SS) |
| Hold, FF and SS, `shift` | slack >= 0 | +16.4 ps (FF), +38.8 ps (SS) |
| Clock skew, functional tree | 80 ps | 34.8 ps |
| Port registers from their mean arrival | 30 ps | 24.6 ps |
| Macro clocks from their lane's registers (flow's extraction) | (none) | within 10.7 ps (SS) and 6.6 ps (FF) |
| SLVT share of cells | <= 25% | 2.8% (1,766 of 63,560) |
| Static drop, functional peak (61.1 mW) | 3% at 1.25 x power, so 2.4% | VDD 1.23%, VSS 1.47% |
| Static drop, shift with random fill (35.9 mW) | 3% at 1.25 x power, so 2.4% | VDD 0.74%, VSS 0.73% |
| Staggered-shift flush of every chain, final netlist | passes | passes, 32 chains of 352 and 353 flops |
| Four-state reset check, final netlist | passes | passes |
| Block time, 12-plane natural-image block | <= 6,500 cycles | 5,025 cycles |
| Rate per lane | >= 157.5 samples per 1,000 cycles | 216.7 (650 for the array) |
| Size | about 50,000 cells | 56,028 synthesized, 63,560 in the final netlist |
| Die area (goal at RTL freeze) | <= 25,479 um2 | 25,390 um2 (200.502 x 126.630 um) |
| Starting utilization, outline | 52%, 1.6:1 | 52.0%, core 198.3 x 124.5 um |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only |
| Router and DRC violations | 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 98.7% and 98.9% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% |

The hand-off views (`make handoff`) agree with each other: every pin of the
abstract matches the DEF and the port table, and each of the six timing
models matches static timing of the netlist and SPEF within 1.4 ps
(`make check-views` on the release database, limit 3 ps).

## Status

Release 1.0 is commit fef3623, signed off by run 8. Later commits change
only the documents, the run records and the Makefile's order of the clock
report (see `runs/08_release.rst`).

Closed:

- Specification, interface and design review (`doc/`), with every review
  finding and its covering test or run.
- Bit-exact reference model, cross-checked against a decoder of its own and
  against OpenJPEG, and the generated cases.
- RTL of every unit at full size, with three lanes: the first synthesis with
  four lanes gave 63,317 cells, and three lanes are nearest the 50,000-cell
  estimate (`doc/specification.rst`, Size). RTL freeze: commit 1340ba7; the
  only change since removed the unreachable third byte-out of the MQ coder
  (review row R11, commit 8ca1393), with every function check run again.
- Testbench of eleven runs on the RTL and both netlists, coverage and mutants,
  and a probe build whose checkers bound into the RTL hold the byte-out bound
  and check that the held-port run reaches its case.
- The flow from synthesis to GDS, with a hold ECO on the routed block that
  times both sign-off modes, macro clocks balanced to their lane's registers,
  and side pins on the open spans of each edge (`runs/07_closure.rst`).
- Hand-off views, scan description, view check, drop maps and integration
  notes (`doc/integration.rst`).

Open:

- Power and drop are estimates: the SRAM figures are the specification's
  estimates added to the SRAMs' own Liberty, and the SRAMs have typical-only
  views.
- DRC runs as sign-off draws it, on a sample of the die's windows.
- The timing models cannot carry the block's exceptions: the resets get a
  plain setup arc, and scan inputs whose chain starts in the ring node get
  plain arcs against `ring_clk` in functional mode (`doc/integration.rst`).
- Two surviving mutants are shown unobservable at the ports
  (`tb/README.rst`).
- The plan's twelve macros are nine with three lanes.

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Building and testing


| Command | What it does |
|---|---|
| `bash .ci/run` | the test command and CI: model checks, unit benches, probe build of the top-level bench, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, equivalence of its netlist with the RTL, early sign-off, floorplan and scan check, four-state reset check, staggered-shift flush and target checks (about 17 minutes) |
| `make place` | synthesis through detailed placement |
| `make gds` | the whole flow to the routed database and GDS |
| `make signoff` | both sign-off variants (functional peak and shift power), then the staggered-shift flush, the four-state reset check and the target checks on the final netlist; `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`: database, GDS, abstract LEF in the port table's order, a timing model per mode and corner, netlist, SPEF, constraints as written and as resolved, scan description |
| `make check-views` | the view check of `build/handoff/` (about 13 minutes) |
| `make port-timing`, `make clock-report` | port hold and setup by port group, mode and corner, and clock arrival by group and at every macro, on the final database |
| `make bench-probes` | every top-level run with the checkers bound into the RTL, and two runs that must fail |

`build/` holds every result and is never committed.
