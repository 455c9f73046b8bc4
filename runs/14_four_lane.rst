Run 14: the four-lane derivative
================================

Run 14 built the release 1.3 derivative, ``crux_ebc_4lane``, in the working
build at eight threads: ``make four-lane`` from release 1.1's RTL with the
derivative's scan-group and lane-count patches, then sign-off of both
variants with ``--record``, which wrote the derivative's rows of
``runs/signoff.csv``, and its hand-off views and view check. It is one flow
run. The first attempt met every target, so no second flow attempt and no
timing patch of the RTL were needed. Every stage's inputs are those of commit
0b85588, and the release run repeats them from a clean clone.

Synthesis and floorplan
-----------------------

Synthesis at 1,176 ps with RVT, LVT and SLVT cells gave 71,708 cells and
14,704 flops, 3.2% SLVT, against the plan's working figure of 74,000. Each
lane is 16,933 cells. The floorplan sized the outline from it::

  floorplan: cells 10041.4 um2, macros 6741.5 um2, core 226.854 x 142.290 um, die 229.014 x 144.450 um, utilization 52.0%
  floorplan: macro rows 56.80 um west, 56.89 um east, centre band 113.17 um
  floorplan: 147 west pins at 0.336 um on 1 open spans of 54.2 um
  floorplan: 123 east pins at 0.432 um on 1 open spans of 54.2 um

The core's ratio is 1.594. The scan stitch gave 32 chains of 459 and 460
flops, with 3,677, 3,676, 3,676 and 3,675 flops in groups 0 to 3, and the
floorplan and scan check passed.

Placement
---------

Global placement held each lane in its quadrant, clear of a 16 um channel down
the centre and a 12 um channel across the middle::

  regions: lane 0, 16933 cells in (1.08 78.30) to (106.49 143.37) um
  regions: lane 1, 16933 cells in (122.53 78.30) to (227.93 143.37) um
  regions: lane 2, 16933 cells in (1.08 1.08) to (106.49 66.15) um
  regions: lane 3, 16933 cells in (122.53 1.08) to (227.93 66.15) um

Placed setup slack at SS under the layout constraints, with scan flops, clock
gates, OCV and uncertainty, was +80.1 ps with no negative total, and the paths
that grow with the outline, which the plan names to be read first, all had
200 ps or more. The worst path was lane 3's MRP byte-out loop, as in every
earlier level. The run therefore went on to the tree and routing.

.. list-table:: Worst setup slack by class at SS in ``func`` (ps)
   :header-rows: 1

   * - Class
     - Release 1.1, routed
     - Derivative, placed
     - Derivative, routed
   * - all (C, CT and byte-out loop)
     - +20.2 (byte counter)
     - +80.1
     - +75.3
   * - MQ context loop
     - +68.6
     - +110.9
     - +113.5
   * - column step
     - +132.1
     - +148.9
     - +138.7
   * - byte counter
     - +20.2
     - (not reported)
     - +103.2
   * - intake to lanes 1 and 3
     - +518.4
     - +383.3
     - +386.1
   * - lanes 0 and 2 to the output assembler
     - +193.8
     - +295.4
     - +208.9
   * - lanes 1 and 3 to the output assembler
     - +214.1
     - +277.3
     - +199.2
   * - output assembler (selection among 9 or 12 streams)
     - +229.6
     - +252.4
     - +188.9
   * - register ring and core registers to lanes
     - +812.2
     - +994.2
     - +955.9
   * - feedthrough (middle stage)
     - +891.1
     - +788.7
     - +827.2
   * - codestream ports
     - +232.5
     - +207.9
     - +170.5

The routed figures come from ``make path-classes`` with the flow's extraction,
the placed ones from the placed timing report with estimated wires and ideal
clocks, which has no class for the byte counter.

Mean cell position of every unit, from ``scripts/unit_positions.py`` on the
final DEF (um). A lane's own logic is flat after synthesis, so its context
formation and pass engines are counted by their registers and clock gates,
and the rest of the lane is "other".

.. list-table::
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - context formation
     - 48.2, 112.6
     - 178.0, 114.7
     - 48.5, 31.4
     - 178.3, 29.9
   * - CUP engine
     - 85.8, 123.2
     - 139.2, 120.6
     - 86.1, 20.5
     - 140.0, 23.0
   * - SPP engine
     - 41.0, 88.0
     - 187.8, 88.2
     - 41.0, 56.6
     - 187.2, 55.9
   * - MRP engine
     - 82.2, 95.6
     - 148.0, 96.9
     - 83.0, 48.6
     - 147.6, 47.6
   * - other
     - 66.6, 105.8
     - 162.0, 105.6
     - 66.8, 38.5
     - 162.0, 38.4

The feedthrough sits at 115.0, 72.8, the intake at 32.2, 74.1, the output
assembler at 129.5, 72.7, the core registers at 96.4, 71.7 and the ring node at
74.0, 70.0, all in the channels. Every lane's engines stay in their quadrant,
where in the grade lane 0's MRP engine stood at 111.5, 84.3 of a 200.5 um die,
at the centre band, and lane 1's at 153.7, 32.1, in the south-east quadrant.
The plan put the output assembler at the east span. The placer put it in the
middle channel near the centre, where the 12 segment buses meet, and its
paths to the east pins keep +170 ps, so we left it there.

Tree, routing and hold stage
----------------------------

The tree builder balanced the four groups to 29.3 ps of skew at SS, with each
macro's clock within 7.3 ps of its lane's registers and the port registers
within 16.2 ps of their mean. After the repairs on routed estimates setup was
+67.1 ps and hold +15.0 ps, and global routing ended with no overflow after
its own passes cleared 4,107 tracks of first routes. Detailed routing left no
violation. The hold stage ran OpenROAD's commands only and added 1,250
cells::

  eco before: func_slow  setup    75.3 ps  hold    27.3 ps
  eco before: func_fast  setup   357.4 ps  hold     5.5 ps
  eco before: shift_fast setup   724.0 ps  hold     2.8 ps
  eco after: func_slow  setup    75.2 ps  hold    39.5 ps
  eco after: func_fast  setup   357.4 ps  hold    16.6 ps
  eco after: shift_fast setup   723.9 ps  hold    16.6 ps

The whole flow took about ten minutes of layout time. The final netlist has
81,675 cells, fillers and taps aside, 2.7% SLVT.

Sign-off
--------

Both variants were signed off with ``--record`` at the same time, each on
seven cores (``make -j2`` of the derivative's sign-off target), which is how
the release run pairs them. They took about 80 minutes on a machine that
other runs loaded to a load average of 25 to 35, and used up to about 36 GB
together::

  signoff/crux_ebc_4lane.toml shift: SIGNOFF PASS crux_ebc_4lane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff/crux_ebc_4lane.toml func: SIGNOFF PASS crux_ebc_4lane-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.086069 ns (at least 0), g_lane[0].u_lane.u_mrp_engine.u_interval.value[5]$_SDFFE_PP0P_/QN to g_lane[0].u_lane.u_mrp_engine.u_byte_out.count_down[0]$_SDFFE_PP0P_/D
  hold/func/FF 0.01595 ns (at least 0), g_lane[0].u_lane.u_mrp_engine.u_segment_queue.out_data[77]$_DFFE_PP_/QN to u_ring_node.read_hold[7]$_DFFE_PP_/SI
  drop/VDD 1.5737 % (at most 2.4)   (func)
  drop/VSS 1.3397 % (at most 2.4)   (func)
  drop/VDD 0.93943 % (at most 2.4)  (shift)
  drop/VSS 0.663 % (at most 2.4)    (shift)

The record check was not applicable in this run, since it wrote the
derivative's first rows. The checks after sign-off passed: the staggered-shift
flush of all 32 chains, the four-state reset check, the floorplan and scan
check and the nine targets (SLVT share, starting utilization, core ratio,
lane count in both reports and the four drops). The probe build and the two
hand-made mutants ran after the sign-off target, since they joined its rule
while it ran::

  queues with the races and held banks moved away: fails as it must
  bench_probes: PASS
  mutant_check: PASS, bank_release_hold caught by 1 of 1 runs
  mutant_check: PASS, bank_release_hold_lane3 caught by 1 of 1 runs

The hand-off views, with the model hook that times two inputs on one net one
by one, passed their check::

  check_views: abstract: PASS, 800 signal pins held to the DEF and the port table (name, layer, edge, position, order), ...
  check_views: reference pins: PASS, 800 signal and 2 supply pins held to build/crux_ebc_4lane/layout/12_final.def (name, layer, shape and position, order)
  check_views: timing shift SS: PASS, 3160 figures compared, 0 off by more than 3 ps, largest difference 1.0 ps (hold scan_in[15] rise); ...
  check_views: PASS

Before and after
----------------

.. list-table:: Release 1.1 against the derivative
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 10)
     - Derivative (run 14)
   * - lanes, SRAM macros
     - 3, 9
     - 4, 12
   * - synthesized and final cells
     - 56,423 and 63,867
     - 71,708 and 81,675
   * - die
     - 200.502 x 126.630 um
     - 229.014 x 144.450 um
   * - setup, SS, ``func``
     - +39.6 ps (byte counter)
     - +86.1 ps (MRP byte-out loop)
   * - hold, FF
     - +16.4 ps
     - +16.0 ps
   * - clock skew, insertion at the port registers (SS)
     - 34.4 ps, 264 ps
     - 26.6 ps, 300 ps
   * - functional peak power, drop VDD and VSS
     - 61.2 mW, 1.23% and 1.47%
     - 80.6 mW, 1.57% and 1.34%
   * - shift power, drop VDD and VSS
     - 36.0 mW, 0.74% and 0.73%
     - 48.2 mW, 0.94% and 0.66%
   * - chains
     - 352 to 361 flops
     - 459 and 460 flops
   * - array rate, natural image
     - 650 samples per 1,000 cycles
     - 868 samples per 1,000 cycles

The drop maps ``doc/ir_4lane_func_VDD.png``, ``doc/ir_4lane_func_VSS.png``,
``doc/ir_4lane_shift_VDD.png`` and ``doc/ir_4lane_shift_VSS.png`` were drawn
from these runs' voltage files by ``scripts/ir_map.py``, with the die from the
final DEF, the scale of 16.8 mV (2.4% of 0.7 V) and the bumps of
``signoff/crux_ebc_4lane.toml``. The functional drop moved from VSS to VDD as
the worst rail. The worst VDD
point is at lane 3's first SRAM, in the south-east corner, between bumps.
Release 1.1 had its byte counter's adder as the worst path, which synthesis
for the derivative built with more margin. Nothing was left unchecked that the
sign-off command or the project's checks run, apart from the DRC windows that
sign-off does not draw.
