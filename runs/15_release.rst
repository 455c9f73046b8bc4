Run 15: release 1.3
===================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from one clean
clone of commit 0b85588 with an empty build folder, at eight threads for the
flows and seven cores for each sign-off run. It built and signed off release
1.0's level (``crux_ebc``), the release 1.1 ECO level (``crux_ebc_eco1``),
the 1 GHz grade (``crux_ebc_1ghz``) and the four-lane derivative
(``crux_ebc_4lane``), each followed by its staggered-shift flush, four-state
reset check and target checks on its own final netlist (for the grade also
the floorplan check and the bench at 1.176 ns, for the derivative the
floorplan check, the probe build and the hand-made mutants), and the hand-off
and view check of each level.

Nothing was started by hand in the clone. ``make signoff`` ran four make jobs:
the flows of release 1.0 and of the derivative side by side on two sets of
cores, then the ECO and the grade, and the views of each level in turn, while
the levels' pairs of sign-off runs followed one another, release 1.0's
first and the derivative's last. At most two sign-off runs ran at a time.

Every final DEF of the clone is byte for byte equal to the working build's:
release 1.0's, release 1.1's and the grade's, which the working build rebuilt
after the flow changes of release 1.3 and found equal to their releases', and
the derivative's from run 14.

::

  views of release-1.0: PASS
  views of release-1.1: PASS
  views of release-1.2: PASS
  views of release-1.3: PASS

  crux_ebc (release 1.0)
  func: SIGNOFF PASS crux_ebc-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

  crux_ebc_eco1 (release 1.1)
  func: SIGNOFF PASS crux_ebc_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

  crux_ebc_1ghz (release 1.2)
  func: SIGNOFF PASS crux_ebc_1ghz-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_1ghz-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_1ghz/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  bench_netlist: PASS
  check_floorplan: PASS, 0 faults
  check_targets: PASS, 7 of 7 targets met

  crux_ebc_4lane (release 1.3)
  func: SIGNOFF PASS crux_ebc_4lane-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_4lane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/crux_ebc_4lane/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  mutant_check: PASS, bank_release_hold caught by 1 of 1 runs
  mutant_check: PASS, bank_release_hold_lane3 caught by 1 of 1 runs
  check_floorplan: PASS, 0 faults
  check_targets: PASS, 9 of 9 targets met

All eight sign-off variants give SIGNOFF PASS under the release bars, the
record check included, and every level's views pass their check, the grade's
with its fixed models. Release 1.3 is therefore commit 0b85588. The figures
equal those of runs 12 and 14, since the record check holds every main figure
within 2% of ``runs/signoff.csv``.

The run took from 06:20 to 10:06 (3 h 46 min). Each pair of sign-off runs took
about 55 minutes for a three-lane level and 62 minutes for the derivative,
longer than the 35 minutes of one run alone on the whole machine, since a
run's longest steps, the timing sessions at SS, take one core each. The
machine's memory use reached 44.4 GB of 47 GB once, when the derivative's pair
started while the grade's checks ran, which leaves little room for other work
during a release run.
