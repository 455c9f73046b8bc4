Run 11: the 1 GHz grade
=======================

Run 11 built the release 1.2 grade, ``crux_ebc_1ghz``, in the working build at
eight threads: ``make grade`` from release 1.1's RTL with the grade's
scan-group patch, then sign-off of both variants with ``--record``, which wrote
the grade's rows of ``runs/signoff.csv``. It is one flow run. The first
attempt met every target, so no second flow attempt and no timing patch of
the RTL were needed. Every stage's inputs are those of commit 5b72630, and
the release run repeats them from a clean clone.

Synthesis and floorplan
-----------------------

Synthesis at 1,000 ps with RVT, LVT and SLVT cells gave 56,973 cells against
56,423 for release 1.1 at 1,176 ps, with 3.5% SLVT. Its own estimate put the
byte-out registers of every engine within 2 ps of the period, so the
structure that synthesis chose for 1 GHz, not repair, carries most of the
gain. The floorplan took the die, core and rows from release 1.0's final DEF
and placed the macros and pins by the same rules, and its check found all 800
signal pins equal to release 1.0's::

  floorplan: outline of build/layout/12_final.def, core 198.342 x 124.470 um, die 200.502 x 126.630 um, starting utilization 52.3% (cells 7862.8 um2, macros 5056.1 um2)
  floorplan: 800 pins equal to those of build/layout/12_final.def

The scan stitch gave 32 chains of 354 and 355 flops, with 2,837, 2,833, 2,833
and 2,834 flops in groups 0 to 3.

Placement to routing
--------------------

Placed setup slack at SS under the layout constraints was +12.0 ps with no
negative total, within 5% of the period, so the run went on to the tree and
routing. The first global routes overflowed on 1,398 tracks and the router's
own passes cleared them, leaving no overflow, with +26.8 ps of setup and
+15.0 ps of hold after the repair on routed estimates. Detailed routing left
no violation.

The hold stage ran OpenROAD's commands only: ``repair_timing`` for setup and
hold in both sign-off modes at SS and FF, then an incremental global route
and a detailed route. It added 1,135 cells::

  eco before: func_slow  setup    26.0 ps  hold    36.2 ps
  eco before: func_fast  setup   256.4 ps  hold    11.8 ps
  eco before: shift_fast setup   762.4 ps  hold     8.7 ps
  eco after: func_slow  setup    26.0 ps  hold    40.3 ps
  eco after: func_fast  setup   256.4 ps  hold    16.2 ps
  eco after: shift_fast setup   762.3 ps  hold    16.2 ps

Worst paths before and after
----------------------------

``make path-classes`` times a routed database at SS in ``func`` with the
flow's extraction and gives the worst setup slack of each class of paths.
Release 1.1's final database timed at 1,000 ps shows what the grade had to
find.

.. list-table::
   :header-rows: 1

   * - Class (endpoints)
     - Release 1.1 at 1,176 ps (ps)
     - Release 1.1 at 1,000 ps (ps)
     - Grade at 1,000 ps (ps)
   * - byte counter (``u_registers.bytes_out``)
     - +20.2
     - -155.8
     - +50.1
   * - MQ context loop (``*_engine.u_interval``)
     - +68.6
     - -107.4
     - +36.8
   * - C, CT and byte-out loop (``*_engine.u_byte_out``)
     - +77.3
     - -98.7
     - +34.8
   * - context formation (``u_context``)
     - +132.1
     - -43.9
     - +26.0
   * - all
     - +20.2
     - -155.8
     - +26.0

Sign-off times the grade's worst path, from ``cup_label_valid[1]`` to
``cup_context[19]`` in lane 0's context former, at +37.2 ps. Synthesis at
1 GHz built the counter's 32-bit add as a faster structure, not the FA ripple
that release 1.1's ECO had copied, and mapped the engines' loops for the
shorter period. The flow repaired the rest by size and threshold: the final
netlist has 33,890 LVT cells against 22,497 in release 1.1, and 3.1% SLVT.

Each lane's context former, CUP and SPP engines lie in the lane's quadrant
near its macros. The MRP engines spread towards the centre band, and lane 1's
sits in the free south-east quadrant (mean cell positions in the final DEF).
The loops met timing there, so no placement guide was added.

Sign-off
--------

::

  SIGNOFF PASS crux_ebc_1ghz-func: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: synth_cells=56973 die_area_um2=25390 core_area_um2=24688 cell_area_um2=9398.7 wire_length_um=3.6183e+05
           power_mw=71.675 period_ns=1 setup_slack_ns=0.037203 hold_slack_ns=0.016101
  drop/VDD 1.4386 % (at most 2.4), 10.1 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram (9.44, 104.688)
  drop/VSS 1.7271 % (at most 2.4), 12.1 mV at g_lane[2].u_lane.u_plane_file.u_file (48.7, 18.12)
  port_skew/func/SS/clk 0.015071 ns, mean 0.2742; 0 of 745 port registers over

::

  SIGNOFF PASS crux_ebc_1ghz-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  power_mw=38.937 (shift, random fill; SRAMs at the scaled figures)
  drop/VDD 0.82657 % (at most 2.4), 5.79 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram (9.44, 104.688)
  drop/VSS 0.80343 % (at most 2.4), 5.62 mV at g_lane[2].u_lane.u_plane_file.u_file (48.7, 18.12)

The functional peak came out at 71.7 mW against the 72 mW that the plan
scaled from release 1.1, and shift at 38.9 mW against 39 mW, so the drops
land as planned: 1.73% on VSS in the functional peak and 0.83% on VDD in
shift.

``[frozen]`` compares the grade with release 1.1's final DEF and finds ports,
pins, pin order and outline unchanged. The staggered-shift flush of all 32
chains, the four-state reset check and the target checks pass on the final
netlist. The probe bench runs every run of the grade's bench at 1.176 ns on
its RTL, and the final netlist runs ``ring``, ``ring_reset`` and
``core_reset`` at 1.176 ns, all passing. These are the checks that the locked
bench applies only at the rated period, and they are not run at 1.000 ns. The
netlist script was seen to fail on a copy of the netlist with
``ring_out_data[0]`` and ``[1]`` swapped. ``make grade-handoff`` builds the views. ``make grade-check-views`` passes the
abstract, with its 800 pins held to the DEF, the port table and release 1.0's
final DEF, and fails on one figure of each of the six timing models: the
hold of ``out_ready`` falling, where the model gives 168.7 ps at SS in
``func`` and OpenSTA 157.2 ps on the netlist and SPEF (6.1 to 11.5 ps apart
over the modes and corners, against a tolerance of 3 ps). OpenSTA's worst
falling path ends at ``u_output.out_valid`` and its rising one at 169.8 ps,
so the model's falling figure sits near the rising one. The model is the
more cautious of the two. A model of the same session written by OpenSTA's own
``write_timing_model`` (scalar figures, a trial outside the flow) keeps the
12.3 ps between the rising and the falling hold of ``out_ready``, so the fault
lies in the layout tool's model writer, which the hand-off uses. It stays open.

Hook and ECO checks
-------------------

Release 1.0's routed hold repair now sits in ``tools/routed_repair.tcl``.
Stages ``11_eco`` and ``12_final`` were run again from release 1.0's routed
database with the hook, and the final DEF was byte for byte equal to the one
before the move. The release 1.1 ECO stages were run again from release 1.0's
final database without the unused ``new_rows`` loop, and their final DEF was
byte for byte equal to release 1.1's.

Open points
-----------

- The SRAM power and timing views remain estimates, as in releases 1.0 and
  1.1.
- ``make path-classes`` uses the flow's extraction, which reads the worst
  path 11 ps lower than sign-off.
