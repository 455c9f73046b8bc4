Run 21: release 1.4 at commit 16f9e16
=====================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from one clean
clone of commit 16f9e16 with an empty build folder, at eight threads for the
flows and seven cores for each sign-off run, with the locked originals beside
the clone from the start. It built and signed off all five levels: release
1.0's (``crux_ebc``), the release 1.1 ECO level (``crux_ebc_eco1``), the 1 GHz
grade (``crux_ebc_1ghz``), the four-lane derivative with its spare cells
(``crux_ebc_4lane``) and the metal-only ECO on it (``crux_ebc_4lane_eco1``),
each with its staggered-shift flush, four-state reset check, target checks
and other checks, and the hand-off views and view check of each level.

Commit 16f9e16 holds the two mends of ``make signoff`` that run 20 showed
(commit 2424e72): a sign-off run is marked done only when its log ends in
``SIGNOFF PASS``, and the four four-lane sign-off runs go one at a time, after
every level's checks and views. It also holds the moves of the tools' own
options behind ``tools/`` (commits c108df0 and 708c5af), which release 1.4's
first release commit, 8cfa44c, lacked. Run 21 is the first release run of that
order.

It did not run through unaided. The kernel stopped one run of the release
1.1 ECO level's pair for lack of memory, and that run was made again by one
``make`` call in the same clone, as set out below. All ten variants then gave
SIGNOFF PASS under the release bars, from one clone at one commit with the
same flags, and ``make signoff``'s own level rules passed for all five levels.

The ECO level's shift run stopped
---------------------------------

The ECO level's pair started at 23:53, beside the
1 GHz grade's hand-off views and their check and the metal-only ECO's checks
(its two hand-made mutants, probe build, reset checks, flush, GDS layer
comparison). At 00:02:06 the machine's used memory reached 48.0 GB of its
48.3 GB (samples every 10 s), and the kernel's out-of-memory killer stopped
the shift run's own process (python3, 9.9 GB resident) nine minutes in. The run
left no verdict; its log ends after the ``frozen`` check. ``make`` did not mark
it done.

The run was made again at 00:05:00 by ``make
build/crux_ebc_eco1/layout/signoff_shift.done SIGNOFF_FLAGS=--release`` in the
same clone, which took the free one of make's two sign-off slots and passed at
00:45:24. The pair's functional run passed at 00:46:24, and make's own level
rule for the ECO level, which found both runs done, passed at 00:46:26. The
grade's pair followed at 00:46:25, as the order asks.

Memory
------

A sign-off run here holds its own process (5.6 to 9.9 GB resident) and, at
seven cores, up to seven layout sessions of 1.2 to 2.5 GB each for a
three-lane level and up to 3.1 GB each for a four-lane level (samples of the
largest processes every 30 s). So a three-lane pair alone comes near the
machine's memory: the grade's pair, with only the timing sessions of the last
view check beside it, reached 44.0 GB at 00:53:51.

Commit b2ef585, after the release commit, makes ``scripts/signoff_slot.sh`` run a
sign-off run that a signal ended once more by itself, holding every slot, so
that such a stop no longer needs a hand-made run; it costs the stopped run's
time again. It has not run in a release run.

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
  shift (made again, see above): SIGNOFF PASS crux_ebc_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
  check_targets: PASS, 7 of 7 targets met

  crux_ebc_4lane (release 1.4 base with spares)
  func: SIGNOFF PASS crux_ebc_4lane-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_4lane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  mutant_check: PASS, bank_release_hold caught by 1 of 1 runs
  mutant_check: PASS, bank_release_hold_lane3 caught by 1 of 1 runs
  check_floorplan: PASS, 0 faults
  check_spares: 33 islands (24 on the grid, 9 in the zones), 693 of 693 spares found, 78.4 um2, 0.65% of 12119.7 um2 of standard cells
  check_targets: PASS, 9 of 9 targets met

  crux_ebc_4lane_eco1 (release 1.4 metal-only ECO)
  func: SIGNOFF PASS crux_ebc_4lane_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_4lane_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS (patched RTL and final netlist); the miss fails as it must
  bench_probes: PASS
  mutant_check: PASS, idle_ignores_queue caught by 1 of 12 runs
  mutant_check: PASS, idle_ignores_handoff caught by 1 of 12 runs
  metal-eco-bench-miss: PASS, the bench fails on the derivative's RTL with 17 failing lines
  check_spares: 693 of 693 spares found; PASS
  logic nets: 56 nets changed, 56 listed; PASS
  wires: clock nets: 871 compared, 871 equal; nets: 83106 compared, 83106 equal; PASS
  gds diff: metal and via layers that differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; PASS
  check_targets: PASS, 9 of 9 targets met

With the locked originals beside the clone, the lock check ran in every
variant: release 1.0's runs passed 29 items and release 1.1's 30, one more
each than in run 20.

Every figure of the ten variants' reports equals run 20's, the simulators' run
times (``rtl_simulation_s``) aside.

Every final DEF of the clone is byte for byte equal to the working build's and
to run 20's: release 1.0's, release 1.1's, the grade's, the derivative's and
the ECO's, and the derivative's floorplan too. The five GDS files differ from
the working build's in the bytes of their headers only:
``scripts/gds_layer_diff.py`` finds no layer whose shapes differ, for any of
them.

Time and memory
---------------

``make signoff`` ran from 23:01:38 to 04:07:01 UTC and ended with exit status 0,
5 h 05 min: every level's rule passed, the ECO level's with its shift run made
again beside it. The sign-off runs, from the first file each wrote to its
report::

  crux_ebc-func              23:06 to 23:51   45 min   pair
  crux_ebc-shift             23:07 to 23:53   45 min   pair
  crux_ebc_eco1-func         23:53 to 00:46   53 min   pair
  crux_ebc_eco1-shift        23:53 to 00:02            stopped by the kernel
  crux_ebc_eco1-shift        00:05 to 00:45   39 min   made again
  crux_ebc_1ghz-func         00:46 to 01:26   39 min   pair
  crux_ebc_1ghz-shift        00:46 to 01:25   38 min   pair
  crux_ebc_4lane-func        01:26 to 02:04   38 min   alone
  crux_ebc_4lane-shift       02:05 to 02:44   38 min   alone
  crux_ebc_4lane_eco1-func   02:44 to 03:26   42 min   alone
  crux_ebc_4lane_eco1-shift  03:26 to 04:07   41 min   alone

The four-lane runs alone took 38 to 42 minutes, against about 48 in run 20
beside other work, and the four of them 2 h 41 min.

The machine's used memory peaked at 48.0 GB at 00:02:05, when the kernel
stopped the ECO level's shift run; after that, 44.0 GB at 00:53:51, during the
grade's pair. While the four-lane runs went alone it stayed at or under
27.3 GB (03:32:40); a four-lane run alone reached 24.9 GB in its first eight
minutes, with run 22's proofs beside it.

Run 22's two equivalence jobs (01:26 to 01:34, four threads on cores 0 to 3) and
the GDS layer comparisons against the working build ran in the working build
beside the four-lane runs, not in the clone.

After the run
-------------

CI (``bash .ci/run`` on a clean clone of commit b2ef585, the last commit that
changes a script, with an empty ``HOME``) passed, 29 of 29 steps in 867 s,
started at 04:20:10 after every process of the release run had ended, against
824 s in run 19 and 920 s at commit 2424e72.
