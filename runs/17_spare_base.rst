Run 17: spare cells in the derivative's base
============================================

Run 17 rebuilt the four-lane derivative with the spare stage of release 1.4
and signed off both variants with ``--record``. It ran in the working build
from commit 75a48a0's inputs, the flow at eight threads on cores 7 to 14 and
the two sign-off runs side by side at six threads each.

Spare stage
-----------

The stage runs after the scan stitch and before detailed placement::

  spare cells: 12 macros with 5.0 um clearance, feedthrough column (106.51 1.08) to (122.51 143.37) um
  spare cells: 21 cells an island, 2.377 um2, in 5 rows of at most 2.160 um
  spare cells: grid of 30.0 um, 8 columns at x 8.79, 38.79, 68.79, 98.79, 130.22, 160.22, 190.22, 220.22 um, 5 rows at y 12.22, 42.23, 72.22, 102.22, 132.22 um
  spare cells: 24 of 40 grid spots are free
  spare cells: zone z0 of u_registers, 726 cells, box (77.57 63.80) to (115.15 80.11) um, lattice 3 x 2, 2 islands
  spare cells: zone z1 of u_ring_node, 484 cells, box (45.97 62.08) to (91.99 78.81) um, lattice 4 x 2, 2 islands
  spare cells: zone z2 of u_intake, 563 cells, box (1.08 65.47) to (86.15 82.48) um, lattice 6 x 2, 3 islands
  spare cells: zone z3 of u_output, 997 cells, box (95.89 58.73) to (155.56 82.81) um, lattice 4 x 2, 2 islands
  spare cells: 33 islands, 24 on the grid and 9 in the zones
  spare cells: 693 spares, 78.4 um2, 0.69% of the 11391.7 um2 of standard cells

Legalization moved no spare more than 1.1 um from the place the stage gave
it, and the spare check on the final DEF found every spare on its ties::

  check_spares: 33 islands (24 on the grid, 9 in the zones), 693 of 693 spares found, 78.4 um2, 0.65% of 12119.7 um2 of standard cells
  check_spares: PASS

With one spare taken out of a copy of the final DEF the check fails (``make
four-lane-check-spares-miss``)::

  check_spares: spare_r2c3_nand2_0 (NAND2x1_ASAP7_75t_R) is missing
  check_spares: FAIL

First build: the setup repair
-----------------------------

The first build with spares signed off at +47.6 ps of setup, against +86.1
ps in run 14. The worst path had moved from the MRP byte-out loop to lane 1's
context former, where the same endpoint read +47.6, +72.4, +76.7 and +132.7
ps in lanes 1, 2, 0 and 3. The layout tool's path classes gave the column
step 32.0 ps, against 138.7 ps on release 1.3's database. The path lies
within 10 um of island ``r4c5`` but runs compact, so distance was not the
cause.

The repair log was. After the tree both builds had setup well above the 10 ps
margin (+53.6 ps with spares, +62.3 ps in release 1.3). In release 1.3 the
repair's sizing pass then changed nothing. With the spares it sized 11,201
cells of paths that met, 7,750 of them to other thresholds, and SLVT fell from
2.7% to 1.6% of cells: 2,156 up, 1,295 down and 7,750 to another threshold.
The repair's own note said that before detailed routing it sizes all cells
together, for slack and area, and that an option of its own holds it to the
cells of failing paths. Its log lines are among the log excerpts in
``tools/README.rst``.

The derivative's settings now set ``repair_few_cells``, and its repair stage
sources the hook of ``tools/`` that limits the sizing to failing paths, as the
global-route stage already does. The repair then left every cell as it was,
as in release 1.3. The three-lane levels' repair is unchanged, and ``make
release-compare`` found their final DEFs equal to their releases' after the
change.

Sign-off
--------

::

  signoff/crux_ebc_4lane.toml func: SIGNOFF PASS crux_ebc_4lane-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff/crux_ebc_4lane.toml shift: SIGNOFF PASS crux_ebc_4lane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan_shift: PASS on build/crux_ebc_4lane/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  bench_probes: PASS
  mutant_check: PASS, bank_release_hold caught by 1 of 1 runs
  mutant_check: PASS, bank_release_hold_lane3 caught by 1 of 1 runs
  check_floorplan: chains of 459 to 460 flops; groups [3677, 3676, 3676, 3675]
  check_floorplan: PASS, 0 faults
  check_targets: PASS slvt_share: 2.7% (2196 of 82806 cells, at most 25%) in build/crux_ebc_4lane/layout/12_final.v
  check_targets: PASS, 9 of 9 targets met

The record check is not applicable under ``--record``, which renews the
derivative's rows of ``runs/signoff.csv``. The hand-off views of this base
pass their check (``make four-lane-check-views``, largest difference of a
timing model 1.0 ps).

Release 1.3's outputs
---------------------

``make release-compare`` builds release 1.3 from commit 0b85588 in a folder
of its own and compares byte for byte::

  compare_release: build/layout/12_final.def equal (6f19a838cf276713 here, 6f19a838cf276713 at 0b85588), expected equal
  compare_release: build/crux_ebc_eco1/layout/final.def equal (9e4a6d0704f649c9 here, 9e4a6d0704f649c9 at 0b85588), expected equal
  compare_release: build/crux_ebc_1ghz/layout/12_final.def equal (bc9f4d080bcd11fa here, bc9f4d080bcd11fa at 0b85588), expected equal
  compare_release: build/crux_ebc_4lane/layout/1_floorplan.def equal (60752227cd43977d here, 60752227cd43977d at 0b85588), expected equal
  compare_release: build/crux_ebc_4lane/layout/2_grid.def equal (de5f5dad383daf1d here, de5f5dad383daf1d at 0b85588), expected equal
  compare_release: build/crux_ebc_4lane/layout/12_final.def different (395f02a7a1f7c1c8 here, 26f7dd292715aa98 at 0b85588), expected different
  compare_release: PASS

The floorplan stage's database (``1_floorplan.odb``) is byte for byte equal
too, so the outline, rows, macros, pins and grid, and with them the
abstract's pins and the pin spans of the integration notes, are release
1.3's. The comparison fails when the derivative's final DEF is expected
equal. The reference build's GDS step stopped once with an error after it had
written its file, on a loaded machine, and passed when run again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.3)
     - Run 17 (spares)
   * - setup, SS, ``func`` / ``shift``
     - +86.1 / +310.0 ps
     - +77.0 / +320.2 ps
   * - hold, FF / SS
     - +16.0 / +39.3 ps
     - +14.6 / +39.5 ps
   * - clock skew (sign-off), insertion at SS
     - 26.6 ps, 300 ps
     - 35.5 ps, 303 ps
   * - port registers from their mean, SS / FF (clock report)
     - 16.2 / 9.6 ps
     - 19.2 / 9.6 ps
   * - starting utilization
     - 52.0%
     - 52.0%
   * - placed utilization, cells and macros over the core
     - 58.1% (12,006.5 um2 of cells)
     - 58.4% (12,119.7 um2 of cells)
   * - final cells, SLVT share
     - 81,675, 2.7%
     - 82,806 (693 spares), 2.7%
   * - functional peak power, drop VDD and VSS
     - 80.6 mW, 1.57% and 1.34%
     - 80.7 mW, 1.57% and 1.34%
   * - shift power, drop VDD and VSS
     - 48.2 mW, 0.94% and 0.66%
     - 48.3 mW, 0.94% and 0.66%
   * - wire
     - 480,052 um
     - 481,060 um

Setup lost 9.1 ps and hold at FF 1.4 ps, both within the spread that the
four identical lanes show in one build. The skew of the whole functional tree
rose by 8.9 ps and the port registers' spread by 3.0 ps, both well inside
their 80 ps and 30 ps, because the tree was built on a slightly different
placement. Power and drop did not move.

Nothing that the sign-off command or the project's checks run was left out,
apart from the DRC windows that sign-off does not draw.
