Run 12: release 1.2
===================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from one clean
clone of commit c135dc7 with an empty build folder, at eight threads. It built
and signed off release 1.0's level (``crux_ebc``), then the release 1.1 ECO
level (``crux_ebc_eco1``), then the 1 GHz grade (``crux_ebc_1ghz``), each
followed by the staggered-shift flush, the four-state reset check and the
target checks on its own final netlist, and for the grade also the floorplan
check and the bench at 1.176 ns on its RTL and final netlist. The hand-off
and view check of each level ran in the same clone (``make handoff
check-views``, ``make eco-handoff eco-check-views``, ``make grade-handoff
grade-check-views``).

To keep the sign-off runs back to back, the ECO and grade flows (``make eco``,
``make grade``), the grade's flush and its bench at 1.176 ns were started in
the same clone while release 1.0's shift sign-off ran, and the views while the
ECO level was signed off. ``make signoff`` found their results up to date by
content and ran the same checks again in its own order. No sign-off run
overlapped another.

Release 1.0's final DEF from this clone is byte for byte equal to the working
build's from before the hold stage's repair call moved into ``tools/``, the
ECO's final DEF equals release 1.1's, and the grade's final DEF equals run
11's.

::

  crux_ebc (release 1.0)
  func: SIGNOFF PASS crux_ebc-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met
  check_views: PASS

  crux_ebc_eco1 (release 1.1)
  func: SIGNOFF PASS crux_ebc_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met
  check_views: PASS (largest difference 1.4 ps)

  crux_ebc_1ghz (release 1.2)
  func: SIGNOFF PASS crux_ebc_1ghz-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_1ghz-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_1ghz/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS (every run at 1.176 ns on the grade's RTL)
  bench_netlist: PASS (ring, ring_reset and core_reset at 1.176 ns on the final netlist)
  check_floorplan: PASS, 0 faults (release 1.0's die and core, chains of 354 to 355 flops)
  check_targets: PASS, 7 of 7 targets met (SLVT 3.1%, utilization 52.3%, outline, drop 1.44 / 1.73 / 0.83 / 0.80%)
  check_views: abstract: PASS, 800 signal pins held to the DEF and the port table
  check_views: reference pins: PASS, 800 signal and 2 supply pins held to build/layout/12_final.def
  check_views: timing func SS / TT / FF: FAIL, 1 of 3156 figures off, 11.5 / 7.1 / 6.2 ps (hold out_ready fall)
  check_views: timing shift SS / TT / FF: FAIL, 1 of 3160 figures off, 11.3 / 7.0 / 6.1 ps (hold out_ready fall)

All six sign-off variants give SIGNOFF PASS under the release bars, the record
check included, so release 1.2 is commit c135dc7. The view check of the grade
fails on the one arc that run 11 found, and stays open
(``runs/11_grade_1ghz.rst``). Release 1.0's and release 1.1's figures equal
those of runs 8 and 10, and the grade's those of run 11 (setup +37.2 ps at SS
in ``func``, hold +16.1 ps at FF, 71.7 and 38.9 mW, drop 1.44% / 1.73% and
0.83% / 0.80%).

The run took from 23:26 to 03:42 the next morning, most of it in the six sign-off runs of
about 35 minutes each.
