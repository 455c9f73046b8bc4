Run 23: every level laid out again with the port reset mend
============================================================

Commit facaa8e gives ``in_ready`` in the intake and ``out_valid`` in the
output assembler the synchronized core reset directly, one ``clk`` edge
before their units' group reset, so that no handshake completes at the fourth
edge after ``rst_n`` falls while those units are in reset. The bench's
``core_reset`` run checks both ports at 0 from the third edge again
(``CORE_QUIET_FROM = 4``). Every level is built from this RTL, so run 23 laid
out all five levels again from it and signed off both variants of each with
``--record``, which renewed ``runs/signoff.csv``. It is not a release run: the
release bars and the record check need a run of their own (see After the run).

The bench before and after the mend
-----------------------------------

``signoff run signoff/crux_ebc.toml --only bench`` on a copy of commit
facaa8e with the RTL of the commit before it (the locked bench, the old
RTL)::

  FAIL  bench        18 of 19 items passed, 34 s
          fail run/test=core_reset: BENCH FAIL: core_reset: cycle 1692, ring cycle 199, 1989000: in_ready is not 0 in core reset, after: case short: 4 blocks

and on commit facaa8e itself ``--only lock,design,bench``: 3 of 3, 14 of 14 and
19 of 19 items passed. The later levels' patches applied to the mended files
unchanged (``make eco-source grade-source four-lane-source metal-eco-source``).

How it ran
----------

The machine was new, so the build folder began empty. ``make signoff``
ran in the working build from 17:37 to 20:11 UTC with ``SIGNOFF_FLAGS=--record``
on the inputs of commit 7858d62 (the mend and documents), at eight threads for
the flows and seven cores for each sign-off run. A first call at 17:24 with
``--release --record`` built every level's flow and then stopped at its first
sign-off run, which refused the two flags together (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``);
its layouts were kept, since the second call had the same inputs.

The second call signed off eight of the ten variants and failed two things:

- The release 1.1 ECO level failed ``frozen`` and ``goals`` in both variants:
  ``fail placement: 1 changes: u_registers._0643_ (was 18.738 62.1 R0, is
  18.792 62.1 R0)`` and ``fail cells_moved: 1 (at most 0)``. The ECO's repair
  stage had locked release 1.0's cells only for its own legalization; the
  setup repair before it resized 30 ECO gates and legalized them itself,
  pushing one NOR2 of release 1.0 a site aside. Commit 309e1c1 keeps release
  1.0's cells (the components of its final DEF) locked through the repair too.
  The repair then resized the same 30 ECO gates, and setup after it is
  +11.6 ps at SS in the flow's timing.
- The view checks of releases 1.0 and 1.1 failed on one arc each: the hold
  arc of ``out_ready`` (fall), 3.4 to 4.2 ps above OpenSTA at TT and FF
  (``hold out_ready fall against clk: 108.7 ps in the model, 104.5 ps in
  OpenSTA`` at TT for release 1.1). The new netlists have an ``AO221`` in
  ``u_output`` with two inputs on one net three gates behind ``out_ready``,
  which the layout tool's model step times as switching together. The grade
  and the derivative already passed the hook that times such inputs one by
  one; commit fcc3e54 gives it to every level.

Then, beside the four-lane runs, ``make views-release-1.0 views-release-1.1``
built both levels' views again and passed their checks (largest difference
1.0 ps), ``make eco`` remade the ECO's repair and final stages, and after the
first call had ended, ``make -j2 build/crux_ebc_eco1/layout/signoff.done
SIGNOFF_FLAGS=--record`` signed the ECO level off again with its flush, reset
check and target checks (20:11 to 20:30).

Results
-------

::

  views of release-1.0: PASS (made again after commit fcc3e54)
  views of release-1.1: PASS (made again after commits fcc3e54 and 309e1c1)
  views of release-1.2: PASS
  views of release-1.3: PASS
  views of release-1.4-eco: PASS

  crux_ebc: SIGNOFF PASS crux_ebc-func and -shift: 28 passed each; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: PASS, 32 chains of 352 to 353 flops; reset_xcheck: PASS; check_targets: PASS, 6 of 6
  crux_ebc_eco1: SIGNOFF PASS crux_ebc_eco1-func and -shift: 29 passed each; not applicable: antenna, rebuilt, levels, faults, record
    frozen: 10 of 10 items passed; goals: 311 cells added, 0 removed, 0 moved, 0 resized, 525 nets routed again
    scan_shift: PASS, 32 chains of 352 to 361 flops; reset_xcheck: PASS; check_targets: PASS, 6 of 6
  crux_ebc_1ghz: SIGNOFF PASS crux_ebc_1ghz-func and -shift: 29 passed each
    scan_shift: PASS, 32 chains of 354 to 355 flops; reset_xcheck: PASS; bench_probes: PASS
    ring, ring_reset and core_reset on the final netlist at 1.176 ns and at 1.000 ns: PASS
    check_floorplan: PASS; check_targets: PASS, 7 of 7 (the outline equal to release 1.0's final DEF)
  crux_ebc_4lane: SIGNOFF PASS crux_ebc_4lane-func and -shift: 28 passed each
    scan_shift: PASS, 32 chains of 459 to 460 flops; reset_xcheck: PASS; bench_probes: PASS
    mutant_check: bank_release_hold and bank_release_hold_lane3 caught; check_floorplan: PASS, 0 faults
    check_spares: 32 islands (24 on the grid, 8 in the zones), 672 of 672 spares found, 76.0 um2, 0.63% of 12070.8 um2
    check_targets: PASS, 9 of 9
  crux_ebc_4lane_eco1: SIGNOFF PASS crux_ebc_4lane_eco1-func and -shift: 29 passed each
    goals: 0 cells added, removed, moved or resized; 55 nets routed again (at most 60)
    scan_shift: PASS; reset_xcheck: PASS (patched RTL and final netlist), the miss fails as it must
    bench_probes: PASS; mutant_check: idle_ignores_queue and idle_ignores_handoff caught, each by 1 of 12 runs
    metal-eco-bench-miss: PASS, the bench fails on the derivative's RTL with 17 failing lines
    check_spares: 672 of 672 found; logic nets: 55 changed, 55 listed
    wires: clock nets: 855 compared, 855 equal; nets: 82008 compared, 82008 equal
    gds diff: metal and via layers that differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    check_targets: PASS, 9 of 9
    make metal-eco-equivalence: EQUIVALENT (exit 0), run after the level's sign-off
    make metal-eco-equivalence-miss: PASS, the base's netlist is not equivalent (exit 1)

The lock check ran in every variant (the locked originals lay beside the
working tree). The record check is not applicable under ``--record``.

Main figures of sign-off (func variant, SS unless named; power of both):

=====================  ========  =============  ========  =============  ===========  ==========  ==========  =================
level                  setup     setup, shift   hold FF   clock skew     port regs    power (mW)  synthesis   final cells
=====================  ========  =============  ========  =============  ===========  ==========  ==========  =================
crux_ebc               +47.9 ps  +287.8 ps      +16.1 ps  31.0 ps        17.3 ps      60.9, 35.8  56,213      64,029
crux_ebc_eco1          +35.5 ps  +230.6 ps      +16.0 ps  30.4 ps        17.3 ps      61.0, 35.9  56,630      64,340
crux_ebc_1ghz          +41.0 ps  +407.7 ps      +16.5 ps  26.4 ps        16.4 ps      71.7, 38.9  56,993      64,427
crux_ebc_4lane         +69.0 ps  +303.5 ps      +13.8 ps  30.6 ps        11.4 ps      80.6, 48.4  70,992      81,702
crux_ebc_4lane_eco1    +69.0 ps  +303.4 ps      +13.8 ps  30.6 ps        11.4 ps      80.6, 48.4  72,389      81,702
=====================  ========  =============  ========  =============  ===========  ==========  ==========  =================

The worst setup paths: release 1.0's in the CUP engine's MQ interval
(``qe`` to ``interval``), release 1.1's and the derivative's in the byte
counter's adder (``length_seen`` to ``bytes_out[31]``), the grade's in the SPP
engine's byte-out (``count_down`` to ``out_bytes``). Hold at SS is +39.5 ps or
more everywhere. Router and DRC violations are 0 in every variant; coverage is
98.7% of lines and 98.9% of branches, and 96.7% of all mutants and 95.0% of
the control mutants are caught, in every level.

The outlines follow the new synthesis at 52% starting utilization: release
1.0's die is 200.826 x 126.360 um (25,376 um2; it was 200.502 x 126.630 um),
which the release 1.1 ECO and the grade keep, and the derivative's is 229.392
x 144.180 um (33,074 um2; it was 229.014 x 144.450 um). The pins keep their
layers, order and pitch on spans that moved by 0.24 um or less. Each lane's
macros stay flush with their edge.

The spare stage placed 32 islands and 672 spares (24 on the grid as before,
and 2, 2, 1 and 3 in the zones of the core registers, the ring node, the
intake and the output assembler, where the last run had 9). The metal-only
ECO took 20 spares on 9 islands and changed 55 nets (11 tie nets, against 12),
with 1,175 um of new wire on M2 and M3 and 1,142 vias; the longest net, the
intake's ``block_accepted``, has 106.6 um. ``make metal-eco-paths``::

  metal eco paths base: idle term              into read_hold[9]  setup SS   457.9 ps (new nets   457.9 ps), hold FF    50.4 ps (new nets    52.0 ps)
  metal eco paths eco: idle term              into read_hold[9]  setup SS   219.0 ps (new nets   219.0 ps), hold FF    50.3 ps (new nets    57.8 ps)
  metal eco paths eco: revision gate, bit 0   into data_low[0]   setup SS   810.0 ps (new nets   810.0 ps), hold FF    71.6 ps (new nets    71.6 ps)
  metal eco paths eco: revision gate, bit 1   into data_low[1]   setup SS   755.7 ps (new nets   755.7 ps), hold FF    96.7 ps (new nets    96.7 ps)

The bumps' feed points
----------------------

The sign-off configurations' supply feed points (``sources.VDD`` and
``sources.VSS``) were written by ``scripts/flow_bumps.py`` from the earlier
outlines. On the new final DEFs the script puts the same number of points on
the same straps, each 0.135 um lower (the bump grid is centred on the die, whose
height shrank by 0.27 um). Run 23 judged the drop with the committed points.
Renewing them changes every configuration and so every sign-off run; it is
left to the next release run and listed as open.

Time and memory
---------------

The sign-off runs, from the first file each wrote to its report::

  crux_ebc-func              17:37 to 18:00   22 min   pair
  crux_ebc-shift             17:37 to 18:00   22 min   pair
  crux_ebc_eco1-func         18:00 to 18:23   22 min   pair, failed frozen and goals
  crux_ebc_eco1-shift        18:00 to 18:22   22 min   pair, failed frozen and goals
  crux_ebc_1ghz-func         18:23 to 18:43   19 min   pair
  crux_ebc_1ghz-shift        18:23 to 18:43   20 min   pair
  crux_ebc_4lane-func        18:43 to 19:05   22 min   alone
  crux_ebc_4lane-shift       19:05 to 19:28   22 min   alone
  crux_ebc_4lane_eco1-func   19:28 to 19:50   22 min   alone
  crux_ebc_4lane_eco1-shift  19:50 to 20:11   21 min   alone
  crux_ebc_eco1-func         20:11 to 20:30   18 min   pair, made again
  crux_ebc_eco1-shift        20:11 to 20:30   18 min   pair, made again

Each run took about half the time it took in run 21 on the earlier machine.
Used memory peaked at 46.1 GB at 18:03:59 (samples every 10 s), during the
release 1.1 ECO level's pair with release 1.0's views and checks beside it; no
run was stopped.

After the run
-------------

The release run of the mended levels (``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone) is still to be made; it
compares every main figure with the rows that this run wrote. ``make
release-compare``, run after the run (20:56 to 21:06), built release 1.3 from
commit 0b85588 and found, as the mend must make it, every compared file
different::

  compare_release: build/layout/12_final.def different (30e315a300b402dc here, 6f19a838cf276713 at 0b85588), expected equal
  compare_release: build/crux_ebc_eco1/layout/final.def different (d7ea722164fadcb6 here, 9e4a6d0704f649c9 at 0b85588), expected equal
  compare_release: build/crux_ebc_1ghz/layout/12_final.def different (3864b5b7af54510b here, bc9f4d080bcd11fa at 0b85588), expected equal
  compare_release: build/crux_ebc_4lane/layout/1_floorplan.def different (0d6c1e7fc5f03e3c here, 60752227cd43977d at 0b85588), expected equal
  compare_release: build/crux_ebc_4lane/layout/2_grid.def different (915ec625a2643703 here, de5f5dad383daf1d at 0b85588), expected equal
  compare_release: build/crux_ebc_4lane/layout/12_final.def different (2c204257de30e7c1 here, 26f7dd292715aa98 at 0b85588), expected different
  compare_release: FAIL

The target states what release 1.4 had to leave as it was, and stays as it
stood at commit 16f9e16, where it passed.

CI (``bash .ci/run`` on a clean clone of commit 53aeffb with an empty
``HOME``, with nothing else running) passed, 29 of 29 steps in 423 s, against
867 s in run 21 on the earlier machine.
