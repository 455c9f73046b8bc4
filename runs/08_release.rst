Run 8: release 1.0
==================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of commit fef3623 with an empty build folder, at eight threads. It synthesized
the RTL (56,028 cells), ran the layout flow to GDS, ran both sign-off variants
under the release bars, then the staggered-shift flush, the four-state reset
check and the target checks on the final netlist. It took 63 minutes, about 4
of them for synthesis, the layout flow and the GDS. Its final DEF is identical to the one that the
same commit gave in the working build.

::

  func: SIGNOFF PASS crux_ebc-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  shift: SIGNOFF PASS crux_ebc-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=56028 die_area_um2=25390 core_area_um2=24688 cell_area_um2=9279.4
           setup_slack_ns=0.078622 hold_slack_ns=0.016441 power_mw=61.087 (func), 35.897 (shift)
  drop/VDD 1.2304 % (at most 2.4), 8.61 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram (9.44, 104.688)
  drop/VSS 1.4724 % (at most 2.4), 10.3 mV at g_lane[2].u_lane.u_plane_file.u_file (48.7, 18.12)
  drop/VDD 0.73886 % (at most 2.4), 5.17 mV (shift), same place
  drop/VSS 0.73214 % (at most 2.4), 5.12 mV (shift), same place
  record: every figure within its bound of runs/signoff.csv (rows of run 7)
  scan_shift: PASS on build/layout/12_final.v, 32 chains flushed
  reset_xcheck: PASS
  check_targets: PASS, 6 of 6 targets met

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +78.6 / +274.9 / +344.3
     - +38.8 / +25.2 / +16.4
   * - ``shift``
     - +330.0 / +608.0 / +760.3
     - +38.8 / +25.2 / +16.4

Against run 7 the layout has three cells fewer, because the hold ECO now times
the functional ports in shift against their own group's clock (commit
8115fa2). Every figure of the functional variant equals run 7's within 1.2 ps
(setup at FF) and 0.01 mW. Shift setup at TT and FF rose, since the ports' shift budgets
now end on their own group's edge.

The clock report (``make clock-report`` on the release database, which the
release commit's sign-off target left out and commit 759f157 adds): skew over
all ``clk`` registers 35.8 ps at SS on the flow's extraction, port registers
within 24.1 ps of their mean at SS and 13.9 ps at FF, macros within 10.7 ps
of their lane's registers at SS and 6.6 ps at FF.

Hand-off views
--------------

``make handoff`` and ``make check-views`` on the release database:

::

  scan_description: PASS, 32 chains of 352 to 353 flops, 11271 flops
  check_views: abstract: PASS, 800 signal pins held to the DEF and the port table
    (name, layer, edge, position, order), obstructions checked on M1 to M9
  check_views: timing func SS: PASS, 3152 figures compared, 0 off by more than 3 ps,
    largest difference 1.4 ps (hold out_ready fall)
  check_views: timing func TT: PASS, largest difference 0.4 ps
  check_views: timing func FF: PASS, largest difference 0.4 ps
  check_views: timing shift SS: PASS, 3160 figures compared, largest difference 1.2 ps
  check_views: timing shift TT: PASS, largest difference 0.5 ps
  check_views: timing shift FF: PASS, largest difference 0.4 ps
  check_views: PASS

Not compared, since the constraints bound them by ``set_max_delay`` and a model
cannot: both resets, and in functional mode ``scan_in[6]`` and ``scan_in[7]``
against ``ring_clk``. The first ``make handoff`` in the release clone was given
another thread count, which changes the layout stages' sums, so it started the
layout again. It was stopped and run at eight threads, and its final DEF is
identical to the signed-off one.

README figures
--------------

Every figure in the README's table comes from this run, except three that
sign-off does not measure: the C/CT/byte-out loop slack (+77.3 ps) and the
macro clock offsets, both on the flow's extraction of this run's database, and
the cell count of the final netlist (63,560, from ``scripts/check_targets.py``).
The coverage and mutant figures are those of this run's function checks.

What was not checked
--------------------

- DRC as sign-off draws it samples windows of the die.
- The SRAM power and the SRAMs' typical-only views make every power and drop
  figure an estimate.
