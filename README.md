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

The routed block, 201.2 x 126.6 um. The SRAMs of lanes 0 and 1 sit on the
north edge and those of lane 2 on the south-west edge, and the feedthrough
crosses the macro-free centre band from north to south.

## Targets and results

The figures come from run 5 (`runs/05_rebuild_new_intake.rst`), the layout of
commit 673c8a1 with the RTL frozen at 1340ba7, on which both sign-off variants
give SIGNOFF PASS: the functional peak (`crux_ebc-func`) and the scan shift
(`crux_ebc-shift`). A release run of the same design, flow and constraints from
a clean checkout of commit 26faaba reproduced the functional variant's figures
to the last digit (see Status).

| Target | Limit | Measured |
|---|---|---|
| Setup, SS, `func` | slack >= 0 at 1.176 ns | +73.3 ps |
| Setup, SS, `shift` | slack >= 0 at 5 ns | +259.7 ps |
| Hold, FF and SS, `func` | slack >= 0 | +10.0 ps (FF), +39.8 ps (SS) |
| Hold, FF and SS, `shift` | slack >= 0 | +0.6 ps (FF), +23.4 ps (SS) |
| Clock skew, functional tree | 80 ps | 30.2 ps |
| Port registers from their mean arrival | 30 ps | 16.7 ps |
| SLVT share of cells | <= 25% | 2.3% (1,429 of 62,902) |
| Static drop, functional peak (60.9 mW) | 3% at 1.25 x power, so 2.4% | VDD 1.23%, VSS 1.47% |
| Static drop, shift with random fill (35.7 mW) | 3% at 1.25 x power, so 2.4% | VDD 0.74%, VSS 0.73% |
| Staggered-shift flush of every chain, final netlist | passes | passes, 32 chains of 352 and 353 flops |
| Block time, 12-plane natural-image block | <= 6,500 cycles | 5,025 cycles |
| Rate per lane | >= 157.5 samples per 1,000 cycles | 216.7 (650 for the array) |
| Size | about 50,000 cells | 56,784 synthesized, 62,902 placed |
| Starting utilization, outline | 52%, 1.6:1 | 52.0%, core 199.0 x 124.5 um |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only |
| Router and DRC violations | 0 | 0 and 0 (outside the rules that stock blocks break) |
| Coverage, lines and branches | 90% | 98.3% and 98.7% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% (function checks re-run on the final testbench) |

The die is 25,478 um2 (201.204 x 126.630 um, core 24,775 um2), the outline
that 52% starting utilization gives for the frozen RTL.

## Status

RTL freeze: commit 1340ba7. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Closed:

- Specification, interface and design review (`doc/`), with every review
  finding and its covering test or run.
- Bit-exact reference model, cross-checked against a decoder of its own and
  against OpenJPEG, and the generated cases.
- RTL of every unit at full size, with three lanes: the first synthesis with
  four lanes gave 63,317 cells, and three lanes are nearest the 50,000-cell
  estimate (`doc/specification.rst`, Size).
- Testbench of eleven runs on the RTL and both netlists, coverage and mutants.
- The flow from synthesis to GDS and the hand-off views. Run 5 gives SIGNOFF
  PASS in both variants, and the staggered-shift flush, the four-state reset
  check of the final netlist and the target checks (SLVT share, starting
  utilization, drop of both workloads) pass on it.

Open:

- The release run of `make signoff` from a clean checkout of commit 26faaba
  (`runs/06_release.rst`) passed 28 checks in each variant and failed only
  `record`, because `runs/signoff.csv` at that commit held no row for the
  functional variant and run 4's row for the shift variant. Run 5 recorded
  both rows since, and every recorded figure of the release run lies within
  their bounds, but no whole run has yet given SIGNOFF PASS from a clean
  checkout of the final commit, so the block is not signed off.
- Hold in shift at FF has 0.6 ps to spare at `ring_in_valid`. The layout
  flow's constraints give each port only its own mode's budget, so hold repair
  does not see the functional ports in shift. A flow constraint with both
  budgets is in trial (`runs/05_rebuild_new_intake.rst`).
- DRC ran, as sign-off draws it, on 55 of the die's 273 windows.
- Power and drop are estimates: the SRAM figures are the specification's
  estimates and the SRAMs have typical-only views.
- The MQ byte-out stage is built for three byte-outs in one decision, and at
  most two can occur (`doc/design_review.rst`, R11).
- Two surviving mutants are shown unobservable at the ports
  (`tb/README.rst`). The test that catches a third one, a plane tag taken
  during a stall, depends on the pipeline's timing to within about eight
  cycles, and nothing at the ports shows whether it reached its case.
- The plan's twelve macros are nine with three lanes.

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

The flow needs the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` names, OpenROAD, Verilator, KLayout, Python 3 and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command and CI: model checks, unit benches, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, equivalence of its netlist with the RTL, early sign-off, floorplan and scan check, four-state reset check, staggered-shift flush and target checks (about 17 minutes) |
| `make place` | synthesis through detailed placement |
| `make gds` | the whole flow to the routed database and GDS |
| `make signoff` | both sign-off variants (functional peak and shift power) and the staggered-shift flush of the final netlist |
| `make handoff` | the hand-off views in `build/handoff/` (database, GDS, abstract LEF with the team's pin order, timing models at SS, TT and FF, netlist, SPEF, SDC) |

`build/` holds every result and is never committed.
