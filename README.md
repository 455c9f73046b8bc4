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

The routed four-lane derivative of release 1.4, 229.4 x 144.2 um, with its 32
spare-cell islands marked as dark squares (run 24). Each lane owns a quadrant,
with its row of SRAMs flush with the north edge (lanes 0 and 1) or the south
edge (lanes 2 and 3) at the outer end, and the feedthrough crosses the
macro-free centre band from north to south. The west and east pins lie on the
open spans between the macro rows. The layouts of release 1.1 and the grade
are `doc/layout.png` and `doc/layout_1ghz.png`.

## Targets and results

The figures come from run 24 (`runs/24_release.rst`), the release run of the
mended levels: `make signoff SIGNOFF_FLAGS=--release` from one clean clone of
commit 205aa07 with an empty build folder, in one call of `make` with no run
made again. All ten sign-off variants give SIGNOFF PASS under the release
bars, the record check included; every level's flush, reset check, target
checks and other checks pass, and the views of all five levels pass their
check. Every final DEF of run 24 is byte for byte run 23's.

| Target | Limit | Release 1.0 (`crux_ebc`) | Release 1.1 (`crux_ebc_eco1`) | Release 1.2 grade (`crux_ebc_1ghz`) | Release 1.4 base (`crux_ebc_4lane`) | Release 1.4 ECO (`crux_ebc_4lane_eco1`) |
|---|---|---|---|---|---|---|
| Setup, SS, `func` | slack >= 0 at the level's period | +47.9 ps at 1.176 ns (CUP engine's MQ interval) | +35.5 ps at 1.176 ns (byte counter's adder) | +41.0 ps at 1.000 ns (SPP engine's byte-out) | +69.0 ps at 1.176 ns (byte counter's adder) | +69.0 ps at 1.176 ns (the base's worst path) |
| Setup, SS, `shift` | slack >= 0 at 5 ns | +287.8 ps | +230.6 ps | +407.7 ps | +303.5 ps | +303.4 ps |
| Hold, FF and SS, `func` and `shift` | slack >= 0 | +16.1 ps (FF), +39.5 ps (SS) | +16.0 ps (FF), +39.5 ps (SS) | +16.5 ps (FF), +40.5 ps (SS) | +13.8 ps (FF), +39.6 ps (SS) | +13.8 ps (FF), +39.6 ps (SS) |
| Clock skew, functional tree | 80 ps | 31.0 ps | 30.4 ps | 26.4 ps | 30.6 ps | 30.6 ps |
| Port registers from their mean arrival | 30 ps | 17.3 ps | 17.3 ps | 16.4 ps | 11.4 ps | 11.4 ps |
| `clk` insertion at the port registers, SS (clock report) | (none) | 263 ps | 264 ps | 280 ps | 293 ps | 293 ps |
| SLVT share of cells | <= 25% | 1.4% (879 of 64,029) | 1.4% (920 of 64,340) | 3.1% (2,007 of 64,427) | 3.3% (2,673 of 81,702) | 3.3% (2,673 of 81,702) |
| Static drop, functional peak | 3% at 1.25 x power, so 2.4% | VDD 1.24%, VSS 1.47% (60.9 mW) | VDD 1.24%, VSS 1.47% (61.0 mW) | VDD 1.45%, VSS 1.72% (71.7 mW) | VDD 1.65%, VSS 1.35% (80.6 mW) | VDD 1.65%, VSS 1.35% (80.6 mW) |
| Static drop, shift with random fill | 3% at 1.25 x power, so 2.4% | VDD 0.74%, VSS 0.73% (35.8 mW) | VDD 0.74%, VSS 0.73% (35.9 mW) | VDD 0.83%, VSS 0.80% (38.9 mW, SRAMs at the scaled figures) | VDD 0.98%, VSS 0.67% (48.4 mW) | VDD 0.98%, VSS 0.67% (48.4 mW) |
| Staggered-shift flush of every chain, final netlist | passes | passes, 32 chains of 352 and 353 flops | passes, 32 chains of 352 to 361 flops | passes, 32 chains of 354 and 355 flops | passes, 32 chains of 459 and 460 flops | passes, 32 chains of 459 and 460 flops |
| Four-state reset check, final netlist | passes | passes | passes | passes | passes | passes, with `idle` known and 1 after reset |
| Ring latency bounds, bench at the rated period | pass | passes | passes | passes on the final netlist at 1.176 ns and at 1.000 ns | passes | passes |
| Block time, 12-plane natural-image block | <= 6,500 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles | 5,025 cycles |
| Rate per lane | >= 157.5 samples per 1,000 cycles | 216.7 (650 for the array) | 216.7 | 216.7 (650 Msamples/s for the array at 1 GHz) | 217.0 (868 for the array, 738 Msamples/s) | 217.0 (868 for the array) |
| Size | about 50,000 cells (derivative: at most 100,000) | 56,213 synthesized, 64,029 final | 56,630 synthesized, 64,340 final | 56,993 synthesized, 64,427 final | 70,992 synthesized, 81,702 final with 672 spares | 72,389 synthesized from the patched RTL, 81,702 final, no cell added |
| Die area | <= 25,479 um2 (derivative: set by its synthesis) | 25,376 um2 (200.826 x 126.360 um) | the same outline | the same outline | 33,074 um2 (229.392 x 144.180 um) | the same outline |
| Starting utilization, outline | 52% within 0.5 points, 1.6:1 within 0.02 (grade: release 1.0's outline) | 52.0%, core 198.7 x 124.2 um | 52.2% on the same core | 52.3% on the same core | 52.0%, core 227.2 x 142.0 um, ratio 1.600 | 52.0% on the same core (no cell added) |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | the same | the same | the same | M2 and M3 for the new wires |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 98.7% and 98.9% | 98.7% and 98.9% | 98.7% and 98.9% | 98.7% and 98.9% (four lanes) | 98.7% and 98.9% (patched RTL) |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% (four lanes) | 96.7% and 95.0%; both hand-made mutants of `idle` caught |
| ECO: cells added, removed, moved; nets routed again | 350, 0, 0; 600 | (none) | 311, 0, 0; 525 | (none) | (none) | 0, 0, 0, and 0 resized; 55 (goals 0, 0, 0, 0; 60) |
| Ports, pins, pin order, outline against the level's start | unchanged | (none) | unchanged, with clock tree, placement, M8 and M9 | unchanged against release 1.0's outline | (none) | unchanged against the base, with clock tree, placement, base layers, M8, V8 and M9 |
| Spare cells | about 35 islands of about 20 cells (plan) | (none) | (none) | (none) | 672 in 32 islands | 20 used on 9 islands, 652 free |
| Masks changed by the ECO | fewer is better | (none) | (none) | (none) | (none) | 12: M2 to M7 and V1 to V6 |

The hand-off views of every level agree with each other: every pin of the
abstract matches the DEF and the port table, and each of the six timing models
matches static timing of the netlist and SPEF within 3 ps, with every level's
models timing two inputs of a gate on one net one by one, as static timing
does. The release 1.1 ECO level's and the grade's abstracts keep release 1.0's
pins (`make eco-check-views`, `make grade-check-views`), and the metal-only
ECO's abstract keeps the base's (`make metal-eco-check-views`).

## Status

Every level now carries the port reset mend (commit facaa8e): `in_ready` and
`out_valid` take the synchronized core reset directly, so no handshake
completes at the fourth `clk` edge after `rst_n` falls while the intake or the
output assembler is in reset. The release 1.1 ECO's repair stage keeps
release 1.0's cells locked through the setup repair (commit 309e1c1), and
every level's timing models time two inputs of a gate on one net one by one
(commit fcc3e54). Each level's sign-off configuration takes its supply feed
points from its own final DEF (`scripts/flow_bumps.py`), and the release 1.1
ECO and the metal-only ECO run with their own stages on the new bases.

The mended levels are signed off: run 24, the release run at commit 205aa07,
passed every level in one `make signoff` from a clean checkout. Commit 205aa07
is the release commit of the mended levels; later commits change records and
documents only. Every ECO script and patch runs at that commit, and none is
out of use.

Releases 1.0 (commit fef3623), 1.1 (commit a4fd3c1), 1.2 (commit c135dc7),
1.3 (commit 0b85588) and 1.4 (commit 16f9e16, release run 21) all complete a
handshake at the fourth `clk` edge after `rst_n` falls, on both ports. `make
release-compare`, which built release 1.3 and found release 1.4's three-lane
final DEFs and the derivative's floorplan equal to it, held at commit 16f9e16;
the mend changes every level, and after the mend it fails with every compared
file different, as it must.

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
  changes since removed the unreachable third byte-out of the MQ coder
  (review row R11, commit 8ca1393) and gave the two port registers the
  synchronized core reset (commit facaa8e). Later releases change the RTL by patches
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
- Release 1.4's spare cells (`runs/17_spare_base.rst`): 672 spares in 32
  islands in run 24, made by a flow stage of the derivative alone, counted by island and
  kind on the final DEF, with the derivative's setup repair held to failing
  paths so that timing stays near release 1.3's.
- Release 1.4's metal-only ECO (`metal_eco/`, `runs/18_metal_eco.rst`):
  `STATUS.idle` and `ID` revision 0x02 from 20 spares and 55 nets in run 24, with no
  cell added, removed, moved or resized, every other wire held, the clock
  nets' wires equal to the base's, equivalence with the patched RTL, its bench
  patch with both hand-made mutants caught, and its own sign-off
  configuration, `[frozen]` table and goals.
- Hand-off views of every level, scan description, view check, drop maps with
  their scale and bumps, and integration notes (`doc/integration.rst`).
- Release 1.4's release run (`runs/21_release.rst`): all five levels and ten
  sign-off variants SIGNOFF PASS from one clone of commit 16f9e16, with every
  level's checks, views and view check, and the four-lane runs one at a time.
- The port reset mend in every level (`runs/23_port_reset.rst`): the bench's
  `core_reset` run checks `in_ready` and `out_valid` at 0 from the third `clk`
  edge after `rst_n` falls, fails on the RTL before the mend and passes with
  it.
- The release run of the mended levels (`runs/24_release.rst`): all five
  levels and ten sign-off variants SIGNOFF PASS with the release bars from
  one clone of commit 205aa07, with every level's checks, views and view
  check, and the drop judged at feed points written from each level's final
  DEF.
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
  again by hand after the kernel had stopped it for memory. Runs 23 and 24 on
  this machine stopped none and peaked at 46.1 and 45.5 GB of 47; the rerun that commit
  b2ef585 adds to `make signoff` has still not been needed in a run, and costs
  a run's time (about 20 minutes here) when it is.
- The ECO changes 12 masks (M2 to M7 and V1 to V6), not only the two metal
  and two via layers of its new wires: the old wires of source nets that gain
  a load also ran on M4 to M7, and the router removed them when it rerouted
  those nets low. Keeping the old wires and routing only a branch to
  each new load left violations or used M4 to M6 in four trials.
- The ECO changes 55 nets against the plan's 30, within its goal of 60,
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
  it where the 12 segment buses meet; its port paths kept +170 ps in run 15,
  and neither was measured again on the mended layout.
- Coverage and mutants of the derivative's four-lane RTL run in its sign-off,
  not in CI, as the grade's do.
- Release 1.1's chains are no longer within one flop of each other: group 3's
  eight chains hold the 66 new flops (360 and 361 flops against 352 and 353),
  which costs 2.3% of shift time (`doc/specification.rst`). The grade evens
  them out again.
- The grade's MRP engines spread towards the centre band rather than standing
  beside their lane's macros (run 11). Timing was met there, so no placement
  guide was added.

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
| `make release-compare` | builds release 1.3 from commit 0b85588 in `build/release_compare/` and compares the three-lane levels' final DEFs and the derivative's floorplan byte for byte with this build's; it passes at commit 16f9e16 and fails at later commits, whose port reset mend changes every level |
| `make metal-eco` | the metal-only ECO on the derivative's final database: patched sources and their synthesis, the logic, routing, splice and final stages, GDS and clock report, in `build/crux_ebc_4lane_eco1/` |
| `make metal-eco-equivalence`, `make metal-eco-compare-wires`, `make metal-eco-gds-diff`, `make metal-eco-paths` | the logic stage's netlist proved equal to the patched RTL; every net's wires against the base's; the GDS layers that differ from the base's; the worst paths of the new path classes on the base and the ECO |
| `make metal-eco-bench-probes`, `make metal-eco-mutant-check`, `make metal-eco-bench-miss`, `make metal-eco-reset-xcheck` | the ECO's probe build, its hand-made mutants, its bench on the derivative's RTL (which must fail), and the reset check with `idle` |
| `make metal-eco-handoff`, `make metal-eco-check-views` | the ECO's hand-off views and their check, with the abstract's pins held to the base's final DEF |
| `make grade-own-period-bench`, `make grade-own-period-xcheck` | the grade's ring latency bounds and reset check at 1.000 ns on its RTL and final netlist |
| `make path-classes CLASS_DB=... CLASS_SDC=...` | worst setup slack at SS by path class, and between units, on a routed database |

`build/` holds every result and is never committed.
