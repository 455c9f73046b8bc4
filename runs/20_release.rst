Run 20: release 1.4
===================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from one clean
clone of commit 8cfa44c with an empty build folder, at eight threads for the
flows and seven cores for each sign-off run. It built and signed off all five
levels: release 1.0's (``crux_ebc``), the release 1.1 ECO level
(``crux_ebc_eco1``), the 1 GHz grade (``crux_ebc_1ghz``), the four-lane
derivative with its spare cells (``crux_ebc_4lane``) and the metal-only ECO
on it (``crux_ebc_4lane_eco1``), each with its staggered-shift flush,
four-state reset check and target checks on its own final netlist and the
level's other checks (the grade's benches at 1.176 and 1.000 ns and its
floorplan check; the derivative's probes, hand-made mutants, floorplan check
and spare count; the ECO's probes, mutants, bench and reset misses, spare
count, list of changed nets, wire comparison and GDS layer comparison), and
the hand-off views and view check of each level.

It did not run through unaided. The kernel stopped one of the derivative's two
sign-off runs for lack of memory, and that run was made again by hand in the
same clone, as set out below. All ten variants then gave SIGNOFF PASS under
the release bars, from one clone at one commit with the same flags.

How ``make signoff`` ran
------------------------

Commit 8cfa44c changed the order of ``make signoff`` for this run. Each
level's checks on its final netlist and layout need no sign-off report, so
they now run as soon as the level's layout is done and record their status;
the level's sign-off rule adds the target checks on the reports. The
derivative's pair of sign-off runs waited for every level's checks and
views, so that nothing else ran beside the two four-lane pairs. The
three-lane pairs ran one after another, release 1.0's first, with the flows,
checks and views beside them.

The lock check
--------------

Sign-off compares the project's copies of the locked limits with the locked
originals, which were not beside the clone's folder when the run started. The
four runs of release 1.0 and release 1.1 therefore reported the lock check as
not applicable (``there is no ... lock, so nothing was compared``). A link to
the originals was put beside the clone at 18:16, and the runs of the grade,
the derivative and the ECO passed the lock check. After the run, in the same
clone, ``signoff lock`` passed (0 of 61 locked files missing or changed) and
``signoff run signoff/crux_ebc.toml --only lock`` and the same for
``crux_ebc_eco1`` passed (3 of 3 items each).

The derivative's functional run stopped
---------------------------------------

The derivative's pair started at 19:41, when the grade's pair had ended and
every level's checks and views had passed. Both runs start their timing
sessions in their first minutes, and at 19:50 the machine's
used memory reached 47.9 GB of its 48.3 GB (samples every 10 s). The kernel's
out-of-memory killer stopped the functional run's own process (python3,
9.0 GB resident); the run left no verdict and no report. Its log ends after
the ``equiv`` check. The shift run went on alone and passed.

The pair's 36 GB of runs 14 and 17 did not hold: the ECO's shift run, alone
from 20:30, took the machine's used memory from 2.5 to 24.8 GB in its first
eight minutes, and two four-lane runs started together took all of it. The run 18 ECO pair had met the
same stop, whose cause the kernel's log now shows (``runs/18_metal_eco.rst``).

``make`` then marked the stopped run done, because its rule looked only for a
failing verdict in the log, and the level's rule failed on the missing report::

  check_targets: FAIL lanes: cannot read build/signoff/crux_ebc_4lane-func/report.json: No such file or directory
  check_targets: FAIL ir_drop: cannot read build/signoff/crux_ebc_4lane-func/report.json: No such file or directory

So that the stop did not recur:

- From 19:53 one of make's two sign-off slots was held by hand, so that the
  ECO's two runs went one at a time: its shift run from 20:30 to 21:19, its
  functional run from 21:19.
- The derivative's functional run was made again in the same clone from 21:05
  by ``make build/crux_ebc_4lane/layout/signoff_func.done
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``, at four cores so that it took less
  memory beside the ECO's runs, after the false done mark was removed (a
  first attempt at 20:29, made before that mark was found, did nothing). The
  derivative's level was then completed by ``make build/crux_ebc_4lane/layout/signoff.done
  SIGNOFF_FLAGS=--release``, which ran the derivative's checks again and the
  target checks on both reports.
- Commit 2424e72, after the release commit, marks a run done only when its log
  ends in ``SIGNOFF PASS`` (on the stopped run's log it is not marked, on the
  passing shift run's it is), and runs the four sign-off runs of the two
  four-lane levels one at a time.

After 19:53 the used memory peaked at 40.3 GB, at 21:51, with the
derivative's functional run at four cores beside the ECO's functional run at
seven. The derivative's run took 75 minutes (21:05 to 22:20) and the ECO's 49.

Results
-------

The views' targets keep their names: ``release-1.3`` builds and checks the
derivative's views, now those of the base with spares, and
``release-1.4-eco`` the ECO's.

::

  views of release-1.0: PASS
  views of release-1.1: PASS
  views of release-1.2: PASS
  views of release-1.3: PASS
  views of release-1.4-eco: PASS

  crux_ebc (release 1.0)
  func: SIGNOFF PASS crux_ebc-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  lock alone, after the run: PASS, 3 of 3 items
  scan_shift: PASS on build/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

  crux_ebc_eco1 (release 1.1)
  func: SIGNOFF PASS crux_ebc_eco1-func: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_eco1-shift: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  lock alone, after the run: PASS, 3 of 3 items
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
  check_targets: PASS, 7 of 7 targets met

  crux_ebc_4lane (release 1.4 base with spares)
  shift: SIGNOFF PASS crux_ebc_4lane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  func (made again by hand, see above): SIGNOFF PASS crux_ebc_4lane-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  mutant_check: PASS, bank_release_hold caught by 1 of 1 runs
  mutant_check: PASS, bank_release_hold_lane3 caught by 1 of 1 runs
  check_floorplan: PASS, 0 faults
  check_spares: 33 islands (24 on the grid, 9 in the zones), 693 of 693 spares found; PASS
  check_targets: PASS, 9 of 9 targets met

  crux_ebc_4lane_eco1 (release 1.4 metal-only ECO)
  shift: SIGNOFF PASS crux_ebc_4lane_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  func: SIGNOFF PASS crux_ebc_4lane_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS (patched RTL and final netlist, idle known after reset); the miss fails as it must
  bench_probes: PASS
  mutant_check: PASS, idle_ignores_queue caught by 1 of 12 runs
  mutant_check: PASS, idle_ignores_handoff caught by 1 of 12 runs
  bench on the derivative's RTL: fails as it must (ID 0xEBC0_0401, idle 0)
  check_spares: 693 of 693 spares found; PASS
  logic nets: 56 nets changed, 56 listed; PASS
  wires: clock nets: 871 compared, 871 equal; nets: 83106 compared, 83106 equal; PASS
  gds diff: metal and via layers that differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; PASS
  check_targets: PASS, 9 of 9 targets met

Every final DEF of the clone is byte for byte equal to the working build's:
release 1.0's, release 1.1's and the grade's, which equal their releases'
(``make release-compare``), the derivative's from run 17 and the ECO's from
run 18. The GDS files of the derivative and the ECO differ from the working
build's in the bytes of their headers only: ``scripts/gds_layer_diff.py``
finds no layer whose shapes differ between the two builds' GDS, for either
level.

Time and memory
---------------

The run started at 17:16:19. ``make signoff`` ended at 22:08:44 with exit
status 2, since the derivative's level had failed on its stopped run; every
other level had passed. The derivative's functional run made again passed at
22:20:26, and its level's rule passed at 22:21:13, 5 h 05 min after the
start. Without the stop and the hand-made run, the order of commit 2424e72
(the four four-lane runs one at a time, about 48 minutes each alone) would
take about 5 h 30 min.

The machine's used memory peaked at 47.9 GB at 19:50, when the kernel stopped
the derivative's functional run; before that, 43.9 GB at 19:06, during the
release 1.1 ECO level's pair with the views and the grade's benches beside
it. The three-lane pairs, with flows, checks and views beside them, kept a load
average of about 20 on the 15 cores.

After the run
-------------

The commits after 8cfa44c were checked in the working build and in CI, not by
another release run. The global-route stage of release 1.0, the grade and the
derivative, run again after its repair option moved behind ``tools/``, wrote
databases and DEFs byte for byte equal to before, so no later stage ran again.
The probe build, the ECO bench's miss, the derivative's mutants, the grade's
bench miss at 1.176 ns, ``make equivalence`` and ``make
metal-eco-equivalence`` (exit 0) passed through the new simulator and
reference rules. CI (``bash .ci/run`` on a clean clone of commit 2424e72 with
an empty ``HOME``) passed, 29 of 29 steps in 920 s, started at 22:25:40 after
every process of the release run had ended, against 824 s in run 19.
