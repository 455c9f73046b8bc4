Run 24: release run of the mended levels at commit 205aa07
==========================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from one clean
clone of commit 205aa07 with an empty build folder, at eight threads for the
flows and seven cores for each sign-off run, with the locked originals beside
the clone from the start. It built every level from the RTL with the port
reset mend (commit facaa8e) to GDS, the release 1.1 ECO and the metal-only
ECO included, and signed off all five levels: release 1.0's (``crux_ebc``),
the release 1.1 ECO level (``crux_ebc_eco1``), the 1 GHz grade
(``crux_ebc_1ghz``), the four-lane derivative with its spare cells
(``crux_ebc_4lane``) and the metal-only ECO on it (``crux_ebc_4lane_eco1``),
each with its staggered-shift flush, four-state reset check, target checks
and other checks, and the hand-off views and view check of each level. It
ran through in one call of ``make``, with no run made again by hand.

What the run's commit holds
---------------------------

- Commit dadbc7f writes each level's supply feed points (``sources.VDD`` and
  ``sources.VSS``) and their comment again with ``scripts/flow_bumps.py`` from
  that level's final DEF: the same points on the same M9 straps (60 VDD and
  63 VSS on the three-lane levels, 66 and 81 on the four-lane levels), each
  0.135 um lower, over dies of 200.826 x 126.360 um and 229.392 x 144.180 um. Run 23 had judged the drop with the points of the outlines
  before the mend.
- Commit 205aa07 gives ``make`` a rule for release 1.0's final DEF, which the
  final stage writes beside its database (see the first attempt below).

The first attempt, at commit 6b39439
------------------------------------

The same command from a clean clone of commit 6b39439 (21:50 to 22:22 UTC)
failed. Its first line was::

  make[1]: *** No rule to make target 'build/layout/12_final.def', needed by 'build/crux_ebc_eco1/layout/3_repair.sum'.

Commit 309e1c1 had made the release 1.1 ECO's repair stage read release 1.0's
final DEF, which ``make`` knew only as a file; run 23's working build already
held it, so the fault showed only in an empty build. ``make -k`` went on with
what did not need the ECO level: release 1.0's pair passed (SIGNOFF PASS, 29
passed in each variant, with its flush, reset check and 6 of 6 targets),
release 1.0's views passed their check, and the four-lane levels' flows and
checks passed. The ECO level was never built, and since the sign-off runs go
one level after another, the grade's and the four-lane levels' runs never
started; ``make`` ended with exit status 2. Release 1.0's figures in that
attempt equal run 24's, and its final DEF is byte for byte run 23's.

Commit 205aa07 adds the rule (``$(LAYOUT_DIR)/12_final.def:
$(LAYOUT_DIR)/12_final.odb ;``). ``make -n signoff SIGNOFF_FLAGS=--release``
in an empty clone names the missing rule without it and no missing rule with
it.

Results
-------

::

  views of release-1.0: PASS
  views of release-1.1: PASS
  views of release-1.2: PASS
  views of release-1.3: PASS
  views of release-1.4-eco: PASS

  crux_ebc (release 1.0)
  func: SIGNOFF PASS crux_ebc-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

  crux_ebc_eco1 (release 1.1)
  func: SIGNOFF PASS crux_ebc_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
    frozen 10 of 10 items passed; goals 7 of 7 items passed; record 23 of 23 items passed
  scan_shift: PASS on build/crux_ebc_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

  crux_ebc_1ghz (release 1.2)
  func: SIGNOFF PASS crux_ebc_1ghz-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_1ghz-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_1ghz/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  bench on the final netlist: ring, ring_reset and core_reset at 1.176 ns and at 1.000 ns: PASS
  reset check of the patched bench at 1.000 ns, RTL and final netlist: PASS
  check_floorplan: PASS, 0 faults
  check_targets: PASS, 7 of 7 targets met (the outline equal to release 1.0's final DEF)

  crux_ebc_4lane (release 1.4 base with spares)
  func: SIGNOFF PASS crux_ebc_4lane-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_4lane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  mutant_check: PASS, bank_release_hold caught by 1 of 1 runs
  mutant_check: PASS, bank_release_hold_lane3 caught by 1 of 1 runs
  check_floorplan: PASS, 0 faults
  check_spares: 32 islands (24 on the grid, 8 in the zones), 672 of 672 spares found, 76.0 um2, 0.63% of 12070.8 um2 of standard cells
  check_targets: PASS, 9 of 9 targets met

  crux_ebc_4lane_eco1 (release 1.4 metal-only ECO)
  func: SIGNOFF PASS crux_ebc_4lane_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_4lane_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS (patched RTL and final netlist); the miss fails as it must (428 unknown control outputs after reset)
  bench_probes: PASS
  mutant_check: PASS, idle_ignores_queue caught by 1 of 12 runs
  mutant_check: PASS, idle_ignores_handoff caught by 1 of 12 runs
  metal-eco-bench-miss: PASS, the bench fails on the derivative's RTL with 17 failing lines
  metal eco logic: 20 spare gates on 9 islands, 55 nets changed (11 tie nets)
  check_spares: 672 of 672 spares found; PASS
  logic nets: 55 nets changed, 55 listed; PASS
  wires: clock nets: 855 compared, 855 equal; nets: 82008 compared, 82008 equal; PASS
  gds diff: metal and via layers that differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; PASS
  gds diff miss: other layers that differ: Gate drawing (7/0), as it must
  check_targets: PASS, 9 of 9 targets met

With the locked originals beside the clone, the lock check ran in every
variant. The record check passed in every variant: every main figure lies
within 2% of the rows that run 23 wrote to ``runs/signoff.csv``.

Every final DEF of the clone is byte for byte equal to run 23's in the
working build: release 1.0's, release 1.1's, the grade's, the derivative's
and its floorplan, and the ECO's. Every figure of the ten variants' reports
equals run 23's but the simulators' run times and the static drop.

Main figures
------------

The feed points alone changed, so the static drop alone moved. Per rail, from
the target checks (run 23's figures in brackets):

=====================  ==================  ==================  ===================  ===================
level                  func VDD            func VSS            shift VDD            shift VSS
=====================  ==================  ==================  ===================  ===================
crux_ebc               1.24% (1.23%)       1.47% (1.46%)       0.742% (0.74%)       0.729% (0.73%)
crux_ebc_eco1          1.24% (1.23%)       1.47% (1.47%)       0.743% (0.74%)       0.73% (0.73%)
crux_ebc_1ghz          1.45% (1.44%)       1.72% (1.72%)       0.83% (0.83%)        0.798% (0.80%)
crux_ebc_4lane         1.65% (1.61%)       1.35% (1.35%)       0.981% (0.96%)       0.666% (0.67%)
crux_ebc_4lane_eco1    1.65% (1.61%)       1.35% (1.35%)       0.981% (0.96%)       0.666% (0.67%)
=====================  ==================  ==================  ===================  ===================

Every drop is within the 2.4% bar (3% at 1.25 times the workload's power).
The worst nodes are where they were in run 23: release 1.1's VDD at the lane 0
SRAM of bank 0 and VSS at the lane 2 plane file, the derivative's VDD at the
lane 3 SRAM of bank 0 and VSS at the lane 3 plane file. The derivative's VDD
drop rose by 0.04 points in the functional peak, more than the three-lane
levels' 0.01; the count of feed points is unchanged (66 VDD and 81 VSS there,
60 and 63 on the three-lane levels), and why the 0.135 um move costs the
derivative more was not traced. The drop maps in ``doc/`` are drawn again
from this run's reports.

The other main figures are run 23's: setup at SS in ``func`` +47.9 ps
(release 1.0), +35.5 ps (release 1.1), +41.0 ps at 1.000 ns (the grade),
+69.0 ps (the derivative and the ECO); hold at FF +16.1, +16.0, +16.5, +13.8
and +13.8 ps; power 60.9 and 35.8 mW, 61.0 and 35.9, 71.7 and 38.9, 80.6 and
48.4, 80.6 and 48.4 mW in the functional peak and in shift.

Time and memory
---------------

``make signoff`` ran from 22:37:31 to 01:32:12 UTC and ended with exit status
0, 2 h 55 min, in one call. The sign-off runs, from the first file each wrote
to its report::

  crux_ebc-func              22:40 to 23:03   22 min   pair
  crux_ebc-shift             22:40 to 23:02   21 min   pair
  crux_ebc_eco1-func         23:03 to 23:25   22 min   pair
  crux_ebc_eco1-shift        23:03 to 23:26   22 min   pair
  crux_ebc_1ghz-func         23:26 to 23:48   22 min   pair
  crux_ebc_1ghz-shift        23:26 to 23:49   22 min   pair
  crux_ebc_4lane-func        23:49 to 00:17   27 min   alone
  crux_ebc_4lane-shift       00:17 to 00:42   25 min   alone
  crux_ebc_4lane_eco1-func   00:42 to 01:05   23 min   alone
  crux_ebc_4lane_eco1-shift  01:06 to 01:31   25 min   alone

Used memory peaked at 45.5 GB at 23:30:13 (samples every 10 s), during the
grade's pair; no run was stopped, and the
rerun of ``scripts/signoff_slot.sh`` was not needed. While the four-lane runs
went alone it stayed at or under 29.4 GB, with CI beside them (below).

After the run
-------------

CI (``bash .ci/run`` on a clean clone of commit 205aa07 with an empty
``HOME``) passed, 29 of 29 steps in 542 s, from 23:50 beside the four-lane
sign-off runs. The commits after 205aa07 change this record, the README, the
integration notes and the drop maps only.

Before the run, ``signoff run signoff/crux_ebc_1ghz.toml --only power,ir``
on run 23's working build with the new feed points passed (1.7239% against
1.7229% with the old ones); it was a trial, not part of the sign-off.
