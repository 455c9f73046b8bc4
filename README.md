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
outline of its own. Release 1.4 puts islands of spare cells into the
derivative's base and makes a first metal-only ECO on it, which adds
`STATUS.idle` and the metal revision in `ID` with spare cells and new wires
alone.

<img src="doc/layout_4lane.png" alt="Routed layout of the four-lane derivative" width="480">

The routed four-lane derivative of release 1.4, 229.0 x 144.5 um, with its 33
spare-cell islands marked as dark squares. Each lane owns a quadrant, with its
row of SRAMs flush with the north edge (lanes 0 and 1) or the south edge
(lanes 2 and 3) at the outer end, and the feedthrough crosses the macro-free
centre band from north to south, where no island stands. The west and east
pins lie on the open spans between the macro rows. The layouts of release 1.1
and the grade are `doc/layout.png` and `doc/layout_1ghz.png`.

## Targets and results

The figures come from run 21 (`runs/21_release.rst`), the release run of
release 1.4: `make signoff SIGNOFF_FLAGS=--release` from one clean clone of
commit 16f9e16 with an empty build folder, which builds and signs off release
1.0's level (`crux_ebc`), the release 1.1 ECO level (`crux_ebc_eco1`), the
1 GHz grade (`crux_ebc_1ghz`), the four-lane derivative with its spare cells
(`crux_ebc_4lane`) and the metal-only ECO on it (`crux_ebc_4lane_eco1`), and
builds and checks the hand-off views of each. All ten sign-off variants give
SIGNOFF PASS under the release bars, the record check included, so every
main figure lies within 2% of `runs/signoff.csv`; one of them, the release
1.1 ECO level's shift run, was made again by one `make` call in the same clone
after the kernel had stopped it for memory (see Status). Every figure of the
reports equals run 20's, the simulators' run times aside. The five final DEFs
equal the working build's and run 20's: the three-lane levels' those of runs
12 and 15, the base with spares run 17's (inputs of commit 75a48a0) and the
ECO run 18's (inputs of commit ed400f1). The release 1.3 column is run 15's
(`runs/15_release.rst`), whose derivative without spares release 1.4
supersedes. Release 1.0 is commit fef3623, release 1.1 is commit a4fd3c1,
release 1.2 is commit c135dc7, release 1.3 is commit 0b85588 and release 1.4
is commit 16f9e16 (first signed off at commit 8cfa44c by run 20); a fresh clone
carries no tags, so the commits name them.

| Target | Limit | Release 1.0 (`crux_ebc`) | Release 1.1 (`crux_ebc_eco1`) | Release 1.2 grade (`crux_ebc_1ghz`) | Release 1.3 derivative (`crux_ebc_4lane`) | Release 1.4 base (`crux_ebc_4lane`) | Release 1.4 ECO (`crux_ebc_4lane_eco1`) |
|---|---|---|---|---|---|---|---|
| Setup, SS, `func` | slack >= 0 at the level's period | +78.6 ps at 1.176 ns (C/CT/byte-out loop) | +39.6 ps at 1.176 ns (byte counter's adder) | +37.2 ps at 1.000 ns (context former) | +86.1 ps at 1.176 ns (MRP byte-out loop) | +77.0 ps at 1.176 ns (MRP byte-out loop) | +77.0 ps at 1.176 ns (the base's worst path) |
| Setup, SS, `shift` | slack >= 0 at 5 ns | +330.0 ps | +306.9 ps | +340.8 ps | +310.0 ps | +320.2 ps | +320.0 ps |
| Hold, FF and SS, `func` and `shift` | slack >= 0 | +16.4 ps (FF), +38.8 ps (SS) | +16.4 ps (FF), +38.8 ps (SS) | +16.1 ps (FF), +40.0 ps (SS) | +16.0 ps (FF), +39.3 ps (SS) | +14.6 ps (FF), +39.5 ps (SS) | +14.8 ps (FF), +39.5 ps (SS) |
| Clock skew, functional tree | 80 ps | 34.8 ps | 34.4 ps | 26.2 ps | 26.6 ps | 35.5 ps | 35.5 ps |
| Port registers from their mean arrival | 30 ps | 24.6 ps | 24.4 ps | 15.1 ps | 16.2 ps | 19.2 ps | 19.2 ps |
| `clk` insertion at the port registers, SS | (none) | 264 ps | 264 ps | 274 ps | 300 ps | 306 ps | 306 ps |
| SLVT share of cells | <= 25% | 2.8% (1,766 of 63,560) | 2.8% (1,812 of 63,867) | 3.1% (2,035 of 64,880) | 2.7% (2,238 of 81,675) | 2.7% (2,196 of 82,806) | 2.7% (2,196 of 82,806) |
| Static drop, functional peak | 3% at 1.25 x power, so 2.4% | VDD 1.23%, VSS 1.47% (61.1 mW) | VDD 1.23%, VSS 1.47% (61.2 mW) | VDD 1.44%, VSS 1.73% (71.7 mW) | VDD 1.57%, VSS 1.34% (80.6 mW) | VDD 1.57%, VSS 1.34% (80.7 mW) | VDD 1.57%, VSS 1.34% (80.7 mW) |
| Static drop, shift with random fill | 3% at 1.25 x power, so 2.4% | VDD 0.74%, VSS 0.73% (35.9 mW) | VDD 0.74%, VSS 0.73% (36.0 mW) | VDD 0.83%, VSS 0.80% (38.9 mW, SRAMs at the scaled figures) | VDD 0.94%, VSS 0.66% (48.2 mW) | VDD 0.94%, VSS 0.66% (48.3 mW) | VDD 0.94%, VSS 0.66% (48.3 mW) |
| Staggered-shift flush of every chain, final netlist | passes | passes, 32 chains of 352 and 353 flops | passes, 32 chains of 352 to 361 flops | passes, 32 chains of 354 and 355 flops | passes, 32 chains of 459 and 460 flops | passes, 32 chains of 459 and 460 flops | passes, 32 chains of 459 and 460 flops |
| Four-state reset check, final netlist | passes | passes | passes | passes, at 1.176 ns and at 1.000 ns (run 16) | passes | passes | passes, with `idle` known and 1 after reset |
| Ring latency bounds, bench at the rated period | pass | passes | passes | passes on the RTL and final netlist, at 1.176 ns and at 1.000 ns (run 16) | passes | passes | passes |
| Block time, 12-plane natural-image block | <= 6,500 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles |
| Rate per lane | >= 157.5 samples per 1,000 cycles | 216.7 (650 for the array) | 216.7 | 216.7 (650 Msamples/s for the array at 1 GHz) | 217.0 (868 for the array, 738 Msamples/s) | 217.0 (868 for the array) | 217.0 (868 for the array) |
| Size | about 50,000 cells (derivative: at most 100,000) | 56,028 synthesized, 63,560 final | 56,423 synthesized, 63,867 final | 56,973 synthesized, 64,880 final | 71,708 synthesized, 81,675 final (ceiling 100,000) | 71,708 synthesized, 82,806 final with 693 spares | 72,374 synthesized from the patched RTL, 82,806 final, no cell added |
| Die area | <= 25,479 um2 (derivative: set by its synthesis) | 25,390 um2 (200.502 x 126.630 um) | the same outline | the same outline | 33,081 um2 (229.014 x 144.450 um), its own outline | 33,081 um2, release 1.3's outline (goal: at most 33,082 um2) | the same outline |
| Starting utilization, outline | 52% within 0.5 points, 1.6:1 within 0.02 (grade: release 1.0's outline) | 52.0%, core 198.3 x 124.5 um | 52.1% on the same core | 52.3% on the same core | 52.0%, core 226.9 x 142.3 um, ratio 1.594 | 52.0% on release 1.3's core | 52.0% on the same core (no cell added) |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | the same | the same | the same | the same | M2 and M3 for the new wires |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 98.7% and 98.9% | 98.7% and 98.9% | 98.7% and 98.9% | 98.7% and 98.9% (four lanes) | 98.7% and 98.9% (four lanes) | 98.7% and 98.9% (patched RTL) |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% (four lanes) | 96.7% and 95.0% (four lanes) | 96.7% and 95.0%; both hand-made mutants of `idle` caught |
| ECO: cells added, removed, moved; nets routed again | 350, 0, 0; 600 | (none) | 307, 0, 0; 491 | (none) | (none) | (none) | 0, 0, 0, and 0 resized; 56 (goals 0, 0, 0, 0; 60) |
| Ports, pins, pin order, outline against the level's start | unchanged | (none) | unchanged, with clock tree, placement, M8 and M9 | unchanged against release 1.1 | (none; release 1.0's port order and edges on its own outline) | (none; floorplan database byte for byte release 1.3's) | unchanged against the base, with clock tree, placement, base layers, M8, V8 and M9 |
| Spare cells | about 35 islands of about 20 cells (plan) | (none) | (none) | (none) | (none) | 693 in 33 islands | 20 used on 10 islands, 673 free |
| Masks changed by the ECO | fewer is better | (none) | (none) | (none) | (none) | (none) | 12: M2 to M7 and V1 to V6 |

The hand-off views of every level agree with each other: every pin of the
abstract matches the DEF and the port table, and each of the six timing models
matches static timing of the netlist and SPEF within 3 ps. The release 1.1 ECO level's and
the grade's abstracts keep release 1.0's pins (`make eco-check-views`, `make
grade-check-views`). The release 1.4 base's views and the metal-only ECO's pass
their check too, and the ECO's abstract keeps the base's pins (`make
four-lane-check-views`, `make metal-eco-check-views`). The grade's models now time two inputs of a gate on one
net one by one, as static timing does, which closed the one arc of `out_ready`
that failed in release 1.2 (`runs/13_grade_views.rst`).

## Status

Release 1.4 is commit 16f9e16, signed off by run 21 for all five levels,
each with its flush, reset check, target checks and other checks, and with
the views of every level passing their check. It is the first release run of
the order that commit 2424e72 gave `make signoff`, with the four four-lane
sign-off runs one at a time after every level's checks and views; that part
ran through as planned. The run did not go through unaided: the release 1.1
ECO level's shift run, beside its functional run and the metal-only ECO's
checks, took the machine's memory with them, and the kernel stopped it without
a verdict. One `make` call in the same clone at the same commit and flags made
it again, and it passed before its pair's functional run ended, so `make
signoff`'s own level rules passed for all five levels. A three-lane pair at
seven cores each comes near the machine's 48 GB by itself (44.0 GB for the
grade's pair). Commit b2ef585 makes `make signoff` run a run that the kernel
stops once more by itself, alone; that has not run in a release run.

Release 1.4 was first signed off at commit 8cfa44c by run 20, whose
derivative's functional run was made again by hand in the same way. Commit
16f9e16 adds to it the moves of the tools' own options behind `tools/` (the
global-route stage's output byte for byte equal to before, for release 1.0,
the grade and the derivative), the mended `make signoff` and records, and
every final DEF of run 21 equals run 20's.

Release 1.3 is commit 0b85588 (run 15). Releases 1.0 (commit fef3623), 1.1
(commit a4fd3c1) and 1.2 (commit c135dc7) still build from this repository,
and `make release-compare` finds their final DEFs, and the derivative's
floorplan, byte for byte equal to release 1.3's after the changes of release
1.4.

The commits after 16f9e16 change no result of `make signoff`: the
equivalence miss of the metal-only ECO (`runs/22_equivalence_miss.rst`), the
rerun of a stopped sign-off run (commit b2ef585), and records.

Closed:

- Specification, interface and design review (`doc/`), with every review
  finding and its covering test or run, the release 1.1 rows E1 to E3, the
  release 1.2 rows S1 to S6, the release 1.3 rows F1 to F6 and the release
  1.4 rows M1 to M8 included.
- Bit-exact reference model, cross-checked against a decoder of its own and
  against OpenJPEG, and the generated cases.
- RTL of every unit at full size, with three lanes: the first synthesis with
  four lanes gave 63,317 cells, and three lanes are nearest the 50,000-cell
  estimate (`doc/specification.rst`, Size). RTL freeze: commit 1340ba7; the
  only change since removed the unreachable third byte-out of the MQ coder
  (review row R11, commit 8ca1393). Later releases change the RTL by patches
  in `eco/`, `grade/`, `four_lane/` and `metal_eco/`, each applied to a copy
  in the build folder.
- Testbench of twelve runs on the RTL and both netlists of each level,
  coverage and mutants, and a probe build whose checkers bound into the RTL
  hold the byte-out bound and check that the held-port run reaches its case.
  The later levels' benches are patches too.
- The flow from synthesis to GDS, with a hold ECO on the routed block that
  times both sign-off modes, macro clocks balanced to their lane's registers,
  and side pins on the open spans of each edge (`runs/07_closure.rst`).
- The release 1.1 ECO on release 1.0's routed database (`eco/`,
  `runs/09_eco_bytes_out.rst`), the release 1.2 grade at 1 GHz
  (`runs/11_grade_1ghz.rst`, `runs/13_grade_views.rst`) and the release 1.3
  four-lane derivative (`four_lane/`, `runs/14_four_lane.rst`).
- The grade's ring latency bounds and four-state reset check at its own
  1.000 ns, on its RTL and final netlist (`runs/16_grade_own_period.rst`).
- Release 1.4's spare cells (`runs/17_spare_base.rst`): 693 spares in 33
  islands, made by a flow stage of the derivative alone, counted by island and
  kind on the final DEF, with the derivative's setup repair held to failing
  paths so that timing stays near release 1.3's.
- Release 1.4's metal-only ECO (`metal_eco/`, `runs/18_metal_eco.rst`):
  `STATUS.idle` and `ID` revision 0x02 from 20 spares and 56 nets, with no
  cell added, removed, moved or resized, every other wire held, the clock
  nets' wires equal to the base's, equivalence with the patched RTL, its bench
  patch with both hand-made mutants caught, and its own sign-off
  configuration, `[frozen]` table and goals.
- Hand-off views of every level, scan description, view check, drop maps with
  their scale and bumps, and integration notes (`doc/integration.rst`).
- Release 1.4's release run (`runs/21_release.rst`): all five levels and ten
  sign-off variants SIGNOFF PASS from one clone of commit 16f9e16, with every
  level's checks, views and view check, and the four-lane runs one at a time.
- The tools' own options (the simulator's cache and threads, the equivalence
  reference's options, the router's few-cells repair) are reached only through
  `tools/` (commits c108df0 and 708c5af).
- The proof that the base's netlist differs from the patched RTL (`make
  metal-eco-equivalence-miss`) ends as not equivalent, at `ring_out_data[0]`,
  in about five minutes: its job now names both resets and holds `test_mode`
  at 0, without which the reset set no register and the search ended
  undecided; the same job on the ECO's netlist ends equal
  (`runs/22_equivalence_miss.rst`).
- CI timed alone: 824 s (13.7 minutes) against the 20 minutes aimed at, with
  the metal-only ECO's steps in a lane that does not set its time
  (`runs/19_ci_time.rst`).

Open:

- Release 1.4's release runs 20 and 21 each needed one sign-off run made
  again by hand after the kernel had stopped it for memory (see Status). The
  rerun that commit b2ef585 adds to `make signoff` has not run in a release
  run, and costs a run's time (about 40 to 50 minutes) when it is needed.
- The ECO changes 12 masks (M2 to M7 and V1 to V6), not only the two metal
  and two via layers of its new wires: the old wires of the 12 source nets
  that gain a load also ran on M4 to M7, and the router removed them when it
  rerouted those nets low. Keeping the old wires and routing only a branch to
  each new load left violations or used M4 to M6 in four trials.
- The ECO changes 56 nets against the plan's 30, within its goal of 60,
  because a block is seen in four places on its way to a lane.
- The ECO bench checks `idle` only where a run reads `STATUS`: the runs
  `dense`, both `backpressure` runs and `shift` read none. Its aimed reads
  assume that a frame arriving at the same phase of the two clocks reaches the
  core in the same cycle, which the interface does not state, and allow one
  cycle either way. Each hand-made mutant is caught by the ring run alone.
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
|---|---|---|---|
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
| `metal_eco/` | release 1.4: the metal-only ECO's RTL, bench and reset-check patches, design file and hand-made mutants, its logic, routing, splice and final stages, and the checks of its nets, wires and paths |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Building and testing


| Command | What it does |
|---|---|---|---|
| `bash .ci/run` | the test command and CI, in three lanes side by side: model checks, unit benches, probe build of the top-level bench, four-state reset check and sign-off of lock, design, bench, coverage and mutants; the patched synthesis with the same checks and early sign-off for the ECO level; the grade's synthesis, bench at 1 GHz and early sign-off; the flow through global placement with its checks, equivalence of its netlist with the RTL, early sign-off, floorplan and scan check, staggered-shift flush and target checks; the four-lane derivative's synthesis, bench, probe build and early sign-off; the metal-only ECO level's patched synthesis, bench and early sign-off (824 s when timed alone, `runs/19_ci_time.rst`) |
| `make place` | synthesis through detailed placement |
| `make gds` | the whole flow to the routed database and GDS |
| `make signoff` | every level's flow, its two sign-off variants (functional peak and shift power) and its staggered-shift flush, four-state reset check and target checks on its final netlist (for the grade also the floorplan check and the bench at 1.176 ns; for the derivative the floorplan check, the probe build and the hand-made mutants), then each level's hand-off views and view check; each level's checks on its final netlist run as soon as its layout is done; the three-lane levels' pairs of sign-off runs go one pair at a time on seven cores each (release 1.0, 1.1, 1.2) while the flows, checks and views run beside them, and the four-lane levels' four runs one at a time after every check and view (the derivative, then the metal-only ECO); a run that a signal stops without a verdict, such as the kernel for memory, runs again once, alone; `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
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
| `make four-lane-check-spares`, `make four-lane-check-spares-miss` | the spare count by island and kind on the derivative's final DEF, and the same count on a copy without one spare, which must fail |
| `make release-compare` | builds release 1.3 from commit 0b85588 in `build/release_compare/` and compares the three-lane levels' final DEFs and the derivative's floorplan byte for byte with this build's |
| `make metal-eco` | the metal-only ECO on the derivative's final database: patched sources and their synthesis, the logic, routing, splice and final stages, GDS and clock report, in `build/crux_ebc_4lane_eco1/` |
| `make metal-eco-equivalence`, `make metal-eco-compare-wires`, `make metal-eco-gds-diff`, `make metal-eco-paths` | the logic stage's netlist proved equal to the patched RTL; every net's wires against the base's; the GDS layers that differ from the base's; the worst paths of the new path classes on the base and the ECO |
| `make metal-eco-bench-probes`, `make metal-eco-mutant-check`, `make metal-eco-bench-miss`, `make metal-eco-reset-xcheck` | the ECO's probe build, its hand-made mutants, its bench on the derivative's RTL (which must fail), and the reset check with `idle` |
| `make metal-eco-handoff`, `make metal-eco-check-views` | the ECO's hand-off views and their check, with the abstract's pins held to the base's final DEF |
| `make grade-own-period-bench`, `make grade-own-period-xcheck` | the grade's ring latency bounds and reset check at 1.000 ns on its RTL and final netlist |
| `make path-classes CLASS_DB=... CLASS_SDC=...` | worst setup slack at SS by path class, and between units, on a routed database |

`build/` holds every result and is never committed.
