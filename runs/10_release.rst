Run 10: release 1.1
===================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
with an empty build folder, at eight threads, followed by ``make eco-handoff``
and ``make eco-check-views``. It signs off release 1.0's level (``crux_ebc``)
and then the ECO level (``crux_ebc_eco1``), each with the staggered-shift
flush, the four-state reset check and the target checks on its own final
netlist.

The clone was made at commit 78526a5, the first commit of release 1.1, whose
release 1.0 inputs are those of the release. Its build folder was empty, and
``make signoff`` built and signed off release 1.0's level there (16:38 to
18:09). The clone was then brought to commit a4fd3c1, release 1.1, and the
same command went on from that build. Between the two commits nothing that
release 1.0's level reads changed in content: its stages and its sign-off are
restarted by content sums, so only the clock report ran again (its script had
gained the table of new flops) and the ECO level followed (19:28 to
20:34, and the hand-off to 20:36). The ECO began from the release 1.0 database of this clone, whose
final DEF is identical to the working build's, and its final DEF is identical
to the one of run 9.

::

  crux_ebc (78526a5, release 1.0's inputs)
  func: SIGNOFF PASS crux_ebc-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS on build/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

  crux_ebc_eco1 (a4fd3c1, release 1.1)
  func: SIGNOFF PASS crux_ebc_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
  frozen: ports, pins, pin_order, outline, clock_tree, placement, M8, V8, M9 unchanged
  goals: cells_added 307, cells_removed 0, cells_moved 0, nets_rerouted 491
  record: every figure within its bound of runs/signoff.csv (rows of run 9)
  scan_shift: PASS on build/crux_ebc_eco1/layout/final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met (SLVT 2.8%, utilization 52.1% of the
    patched synthesis on the frozen core, drop 1.23 / 1.47 / 0.74 / 0.733%)
  clock report: new flops at slow within 4.8 ps of their group's mean
  clock report: new flops at fast within 6.5 ps of their group's mean
  check_views: abstract: PASS, 800 signal pins held to the DEF and the port table
  check_views: reference pins: PASS, 800 signal and 2 supply pins held to build/layout/12_final.def
  check_views: timing func SS / TT / FF: PASS, 3152 figures each, largest difference 1.4 / 0.4 / 0.4 ps
  check_views: timing shift SS / TT / FF: PASS, 3160 figures each, largest difference 1.2 / 0.5 / 0.4 ps
  scan_description: PASS, 32 chains of 352 to 361 flops, 11337 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup ``func`` SS / TT / FF (ps)
     - +78.6 / +274.9 / +344.3
     - +39.6 / +275.5 / +343.6
   * - setup ``shift`` SS / TT / FF (ps)
     - +330.0 / +608.0 / +760.3
     - +306.9 / +599.1 / +753.9
   * - hold, both modes, SS / TT / FF (ps)
     - +38.8 / +25.2 / +16.4
     - +38.8 / +25.2 / +16.4
   * - clock skew, port registers (ps)
     - 34.8, 24.6
     - 34.4, 24.4
   * - power ``func``, ``shift`` (mW)
     - 61.1, 35.9
     - 61.2, 36.0
   * - drop ``func`` VDD / VSS
     - 1.23% / 1.47%
     - 1.23% / 1.47%
   * - drop ``shift`` VDD / VSS
     - 0.74% / 0.73%
     - 0.74% / 0.73%
   * - cells, synthesized / final
     - 56,028 / 63,560
     - 56,423 / 63,867
   * - SLVT share
     - 2.8%
     - 2.8%
   * - starting utilization
     - 52.0%
     - 52.1%
   * - chains
     - 352 and 353 flops
     - 352 to 361 flops

The ECO level's worst setup path is the byte counter's adder, from
``length_seen`` to ``bytes_out[31]``. Release 1.0's worst path, the MRP
engine's C/CT/byte-out loop, keeps its +78.6 ps, and no other figure of release
1.0 moved by more than its rounding.

Not run: release 1.0's hand-off views were not built again, since nothing that
they read changed since run 8, where ``make check-views`` passed.
