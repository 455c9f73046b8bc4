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
database. Release 1.2 adds a 1 GHz speed grade of release 1.1, a new
implementation in release 1.0's outline and pins. Release 1.3 adds the
four-lane derivative of release 1.1, with 12 SRAM macros at 850 MHz in an
outline of its own.

<img src="doc/layout_4lane.png" alt="Routed layout of the four-lane derivative" width="480">

The routed four-lane derivative, 229.0 x 144.5 um. Each lane owns a quadrant,
with its row of SRAMs flush with the north edge (lanes 0 and 1) or the south
edge (lanes 2 and 3) at the outer end, and the feedthrough crosses the
macro-free centre band from north to south. The west and east pins lie on the
open spans between the macro rows. The layouts of release 1.1 and the grade
are `doc/layout.png` and `doc/layout_1ghz.png`.

## Targets and results

The figures come from run 15 (`runs/15_release.rst`), the release run of
release 1.3: `make signoff SIGNOFF_FLAGS=--release` from one clean clone of
commit 0b85588 with an empty build folder, which builds and signs off release
1.0's level (`crux_ebc`), the release 1.1 ECO level (`crux_ebc_eco1`), the
1 GHz grade (`crux_ebc_1ghz`) and the four-lane derivative (`crux_ebc_4lane`),
and builds and checks the hand-off views of each. All eight sign-off variants
give SIGNOFF PASS under the release bars, the record check included. Its
figures equal those of runs 12 and 14, and its four final DEFs equal the
working build's. Release 1.0 is commit fef3623, release 1.1 is commit a4fd3c1,
release 1.2 is commit c135dc7 and release 1.3 is commit 0b85588; a fresh clone
carries no tags, so the commits name them.

| Target | Limit | Release 1.0 (`crux_ebc`) | Release 1.1 (`crux_ebc_eco1`) | Release 1.2 grade (`crux_ebc_1ghz`) | Release 1.3 derivative (`crux_ebc_4lane`) |
|---|---|---|---|---|---|
| Setup, SS, `func` | slack >= 0 at the level's period | +78.6 ps at 1.176 ns (C/CT/byte-out loop) | +39.6 ps at 1.176 ns (byte counter's adder) | +37.2 ps at 1.000 ns (context former) | +86.1 ps at 1.176 ns (MRP byte-out loop) |
| Setup, SS, `shift` | slack >= 0 at 5 ns | +330.0 ps | +306.9 ps | +340.8 ps | +310.0 ps |
| Hold, FF and SS, `func` and `shift` | slack >= 0 | +16.4 ps (FF), +38.8 ps (SS) | +16.4 ps (FF), +38.8 ps (SS) | +16.1 ps (FF), +40.0 ps (SS) | +16.0 ps (FF), +39.3 ps (SS) |
| Clock skew, functional tree | 80 ps | 34.8 ps | 34.4 ps | 26.2 ps | 26.6 ps |
| Port registers from their mean arrival | 30 ps | 24.6 ps | 24.4 ps | 15.1 ps | 16.2 ps |
| `clk` insertion at the port registers, SS | (none) | 264 ps | 264 ps | 274 ps | 300 ps |
| SLVT share of cells | <= 25% | 2.8% (1,766 of 63,560) | 2.8% (1,812 of 63,867) | 3.1% (2,035 of 64,880) | 2.7% (2,238 of 81,675) |
| Static drop, functional peak | 3% at 1.25 x power, so 2.4% | VDD 1.23%, VSS 1.47% (61.1 mW) | VDD 1.23%, VSS 1.47% (61.2 mW) | VDD 1.44%, VSS 1.73% (71.7 mW) | VDD 1.57%, VSS 1.34% (80.6 mW) |
| Static drop, shift with random fill | 3% at 1.25 x power, so 2.4% | VDD 0.74%, VSS 0.73% (35.9 mW) | VDD 0.74%, VSS 0.73% (36.0 mW) | VDD 0.83%, VSS 0.80% (38.9 mW, SRAMs at the scaled figures) | VDD 0.94%, VSS 0.66% (48.2 mW) |
| Staggered-shift flush of every chain, final netlist | passes | passes, 32 chains of 352 and 353 flops | passes, 32 chains of 352 to 361 flops | passes, 32 chains of 354 and 355 flops | passes, 32 chains of 459 and 460 flops |
| Four-state reset check, final netlist | passes | passes | passes | passes (at 1.176 ns) | passes |
| Ring latency bounds, bench at 1.176 ns | pass | passes | passes | passes on the RTL and final netlist (not run at 1.000 ns) | passes |
| Block time, 12-plane natural-image block | <= 6,500 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles |
| Rate per lane | >= 157.5 samples per 1,000 cycles | 216.7 (650 for the array) | 216.7 | 216.7 (650 Msamples/s for the array at 1 GHz) | 217.0 (868 for the array, 738 Msamples/s) |
| Size | about 50,000 cells (derivative: at most 100,000) | 56,028 synthesized, 63,560 final | 56,423 synthesized, 63,867 final | 56,973 synthesized, 64,880 final | 71,708 synthesized, 81,675 final (ceiling 100,000) |
| Die area | <= 25,479 um2 (derivative: set by its synthesis) | 25,390 um2 (200.502 x 126.630 um) | the same outline | the same outline | 33,081 um2 (229.014 x 144.450 um), its own outline |
| Starting utilization, outline | 52% within 0.5 points, 1.6:1 within 0.02 (grade: release 1.0's outline) | 52.0%, core 198.3 x 124.5 um | 52.1% on the same core | 52.3% on the same core | 52.0%, core 226.9 x 142.3 um, ratio 1.594 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | the same | the same | the same |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 98.7% and 98.9% | 98.7% and 98.9% | 98.7% and 98.9% | 98.7% and 98.9% (four lanes) |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% (four lanes) |
| ECO: cells added, removed, moved; nets routed again | 350, 0, 0; 600 | (none) | 307, 0, 0; 491 | (none) | (none) |
| Ports, pins, pin order, outline against the level's start | unchanged | (none) | unchanged, with clock tree, placement, M8 and M9 | unchanged against release 1.1 | (none; release 1.0's port order and edges on its own outline) |

The hand-off views of every level agree with each other: every pin of the
abstract matches the DEF and the port table, and each of the six timing models
matches static timing of the netlist and SPEF within 3 ps. The ECO level's and
the grade's abstracts keep release 1.0's pins (`make eco-check-views`, `make
grade-check-views`). The grade's models now time two inputs of a gate on one
net one by one, as static timing does, which closed the one arc of `out_ready`
that failed in release 1.2 (`runs/13_grade_views.rst`).

## Status

Release 1.3 is commit 0b85588, signed off by run 15 for all four levels,
with the views of every level passing their check. Later commits change only
the documents and the run records. Releases 1.0 (commit fef3623), 1.1 (commit
a4fd3c1) and 1.2 (commit c135dc7) still build from this repository, and run
15 signed them off again with final DEFs equal to their releases'.

Closed:

- Specification, interface and design review (`doc/`), with every review
  finding and its covering test or run, the release 1.1 rows E1 to E3, the
  release 1.2 rows S1 to S6 and the release 1.3 rows F1 to F6 included.
- Bit-exact reference model, cross-checked against a decoder of its own and
  against OpenJPEG, and the generated cases.
- RTL of every unit at full size, with three lanes: the first synthesis with
  four lanes gave 63,317 cells, and three lanes are nearest the 50,000-cell
  estimate (`doc/specification.rst`, Size). RTL freeze: commit 1340ba7; the
  only change since removed the unreachable third byte-out of the MQ coder
  (review row R11, commit 8ca1393). Release 1.1 changes the RTL by a patch in
  `eco/`, and the 1 GHz grade adds its scan-group patch in `grade/`, each
  applied to a copy in the build folder.
- Testbench of twelve runs on the RTL and both netlists of each level,
  coverage and mutants, and a probe build whose checkers bound into the RTL
  hold the byte-out bound and check that the held-port run reaches its case.
  Release 1.1's bench is a patch too, with the run `bytes_out`.
- The flow from synthesis to GDS, with a hold ECO on the routed block that
  times both sign-off modes, macro clocks balanced to their lane's registers,
  and side pins on the open spans of each edge (`runs/07_closure.rst`).
  Release 1.0's routed hold repair, a command of the layout tool alone, sits
  in a hook under `tools/`, and its final DEF is unchanged by the move
  (`runs/11_grade_1ghz.rst`).
- The release 1.1 ECO on release 1.0's routed database (`eco/`,
  `runs/09_eco_bytes_out.rst`): cones copied from the patched synthesis, the
  read path of 0x16, a clock step chosen by arrival, scan insertion off chain
  ends, repair in both modes at SS and FF, incremental routing, with its own
  sign-off configuration, `[frozen]` table and goals.
- The release 1.2 grade at 1 GHz (`runs/11_grade_1ghz.rst`): synthesis at
  1,000 ps, release 1.0's outline and pins, chains of 354 and 355 flops, a
  hold ECO with OpenROAD's commands only, and its own sign-off configuration
  with a `[frozen]` table against release 1.1.
- The release 1.3 four-lane derivative (`four_lane/`,
  `runs/14_four_lane.rst`): release 1.1's RTL with its scan-group patch and
  four lanes, synthesis of 71,708 cells, an outline of its own at 52% and
  1.6:1, each lane held in its quadrant during global placement, chains of 459
  and 460 flops, a hold ECO with OpenROAD's commands only, its bench patch
  with the probe build's case counts and a hand-made mutant, and its own
  sign-off configuration. One flow attempt met every target.
- The grade's view check: its models time two inputs of a gate on one net one
  by one, as static timing does, and agree with it within 1.1 ps
  (`runs/13_grade_views.rst`).
- Hand-off views of every level, scan description, view check, drop maps with
  their scale and bumps, and integration notes (`doc/integration.rst`).

Open:

- The ring latency bounds and the four-state reset check run at 1.176 ns only,
  on the grade's RTL and netlist, and not at the grade's 1.000 ns: the locked
  bench applies them at the rated period alone.
- Power and drop are estimates: the SRAM figures are the specification's
  estimates added to the SRAMs' own Liberty, and the SRAMs have typical-only
  views. The grade scales them to its clock in shift too, which bounds the
  shift drop from above.
- DRC runs as sign-off draws it, on a sample of the die's windows.
- The timing models cannot carry the block's exceptions: the resets get a
  plain setup arc, and scan inputs whose chain starts in the ring node get
  plain arcs against `ring_clk` in functional mode (`doc/integration.rst`).
- Two surviving mutants are shown unobservable at the ports, and two hand-made
  mutants of the new logic as well (`tb/README.rst`).
- The plan's twelve macros are nine with three lanes in releases 1.0 to 1.2;
  the derivative has the twelve.
- The derivative's output assembler stands in the middle channel near the
  centre, not at the east span that the plan gave it, because the placer put
  it where the 12 segment buses meet; its port paths keep +170 ps.
- CI's one timed trial took 1,851 s on a machine loaded by other runs, over
  its 30 minutes; the three lanes' own step times point to about 17 to 22
  minutes on a quiet machine, which is an estimate.
- Coverage and mutants of the derivative's four-lane RTL run in its sign-off,
  not in CI, as the grade's do.
- Release 1.1's chains are no longer within one flop of each other: group 3's
  eight chains hold the 66 new flops (360 and 361 flops against 352 and 353),
  which costs 2.3% of shift time (`doc/specification.rst`). The grade evens
  them out again.
- The grade's MRP engines spread towards the centre band rather than standing
  beside their lane's macros. Timing was met there, so no placement guide was
  added.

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
| `constraints/` | SDC by mode: `func`, `shift` and the layout flow's, for 850 MHz, for the 1 GHz grade and for the four-lane derivative |
| `flow/` | layout stages from floorplan to GDS and the hand-off views, with their settings |
| `tools/` | synthesis script, tool commands and versions (see `tools/README.rst`) |
| `scripts/` | CI runner, floorplan and scan check, target checks, clock report |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `eco/` | release 1.1: RTL and testbench patches, the cone list's generator and the ECO stages |
| `grade/` | release 1.2: the 1 GHz grade's scan-group patch and design file |
| `four_lane/` | release 1.3: the four-lane derivative's scan-group, lane-count and bench patches, design file and hand-made mutants |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Building and testing


| Command | What it does |
|---|---|
| `bash .ci/run` | the test command and CI, in three lanes side by side: model checks, unit benches, probe build of the top-level bench, four-state reset check and sign-off of lock, design, bench, coverage and mutants; the patched synthesis with the same checks and early sign-off for the ECO level; the grade's synthesis, bench at 1 GHz and early sign-off; the flow through global placement with its checks, equivalence of its netlist with the RTL, early sign-off, floorplan and scan check, staggered-shift flush and target checks; the four-lane derivative's synthesis, bench, probe build and early sign-off (about 30 minutes) |
| `make place` | synthesis through detailed placement |
| `make gds` | the whole flow to the routed database and GDS |
| `make signoff` | every level's flow, its two sign-off variants (functional peak and shift power) and its staggered-shift flush, four-state reset check and target checks on its final netlist (for the grade also the floorplan check and the bench at 1.176 ns; for the derivative the floorplan check, the probe build and the hand-made mutants), then each level's hand-off views and view check; the levels' pairs of sign-off runs go one pair at a time on seven cores each (release 1.0, 1.1, 1.2, then the derivative) while the later flows and the views run beside them; `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`: database, GDS, abstract LEF in the port table's order, a timing model per mode and corner, netlist, SPEF, constraints as written and as resolved, scan description |
| `make check-views` | the view check of `build/handoff/` (about 13 minutes) |
| `make port-timing`, `make clock-report` | port hold and setup by port group, mode and corner, and clock arrival by group and at every macro, on the final database |
| `make bench-probes` | every top-level run with the checkers bound into the RTL, and two runs that must fail |
| `make eco` | the release 1.1 ECO on release 1.0's final database: patched sources and their synthesis, the ECO stages, GDS and clock report, in `build/crux_ebc_eco1/` |
| `make eco-handoff`, `make eco-check-views` | the ECO level's hand-off views and their check, with the abstract's pins held to release 1.0's |
| `make grade` | the 1 GHz grade: patched sources, synthesis at 1,000 ps and the whole flow to GDS and clock report in `build/crux_ebc_1ghz/`, in release 1.0's outline |
| `make grade-handoff`, `make grade-check-views` | the grade's hand-off views and their check, with the abstract's pins held to release 1.0's |
| `make four-lane` | the four-lane derivative: patched sources, synthesis with four lanes and the whole flow to GDS and clock report in `build/crux_ebc_4lane/`, in an outline of its own |
| `make four-lane-handoff`, `make four-lane-check-views` | the derivative's hand-off views and their check, with the abstract's pins held to its own final DEF |
| `make four-lane-bench-probes`, `make four-lane-mutant-check` | the derivative's probe build, which counts both scaled queue cases in every lane, and its hand-made mutants, each of which must fail the bench |
| `make path-classes CLASS_DB=... CLASS_SDC=...` | worst setup slack at SS by path class, and between units, on a routed database |

`build/` holds every result and is never committed.
