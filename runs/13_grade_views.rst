Run 13: the grade's timing models
=================================

Run 11 left the grade's view check failing on one figure of each of its six
timing models, the hold of ``out_ready`` falling, which the models put 6.1 to
11.5 ps above OpenSTA's static timing of the netlist and SPEF. Run 13 traced
the difference to the layout tool's delay calculation, changed the grade's
model step to match OpenSTA, and built the grade's views and their check
again. It ran in the working build on the working tree of commit 2019e73, at
four threads.

Cause
-----

The model step already reads the sign-off constraints without their
``set_driving_cell`` lines, and each model comes from a session with one
corner's libraries, so neither the driving cell nor a slow corner reaches the
models. A driving cell would also have moved every arc, not one.

We timed the worst falling path from ``out_ready`` in the layout tool and in
OpenSTA, on the same database, SPEF and constraints. Both paths end at
``u_output.out_valid``, and the capture clock and every stage of the data
path agree within 0.7 ps but one, the output of ``u_output._1124_``, an
``OA331x1`` whose B2 and B3 pins are on the same net (``u_output._0364_``)::

  layout tool  0.60   14.65   21.96  336.22 ^ u_output._1124_/Y (OA331x1_ASAP7_75t_R)
  OpenSTA      0.60   16.98   33.53  347.42 ^ u_output._1124_/Y (OA331x1_ASAP7_75t_R)

OpenSTA takes the fastest of the library's B2 arcs (33.5 ps with derate),
while the layout tool by default times inputs that carry one net as switching
together, which is faster still. The model writer copies the tool's own timing
faithfully: its 168.7 ps is the tool's hold figure for that path (280.50 ps of
capture clock, less 11.89 ps of library hold, less 99.88 ps of data). The rising
edge of ``out_ready`` reaches the same cell with the output falling, where the
two timers agree, which is why only the falling figure was off. The fault lay
in a delay setting, not in the model writer, so run 11's reading is
corrected here.

OpenSTA's own ``write_timing_model`` was tried on the same session at SS in
``func`` and does not stand in. It gives scalar setup and hold figures and no
early clock-to-output arcs, so 812 of the 3,156 compared figures are missing,
and none of the other 2,344 came within 3 ps (its setup and hold figures lie
10 to 24 ps low). It does keep the 12.3 ps between the rising and falling hold
of ``out_ready`` that run 11 saw.

Fix
---

The grade's hand-off rule now passes ``HANDOFF_MODEL_HOOK``, a script that the
model sessions of ``flow/handoff.tcl`` source before the model is written. The
grade's is the hook named in ``tools/``, which has the layout tool time such
inputs one by one, as OpenSTA does. The variable is empty for releases 1.0 and
1.1, whose views passed with the tool's default. Of the figures that the check
compares, only the two hold figures of ``out_ready`` moved in each model: the
falling one by 6.4 to 12.2 ps and the rising one by 0.1 to 0.2 ps. The view check and its 3 ps tolerance are
unchanged, and run 11's models remain the bad input that it was seen to fail
on.

Results
-------

``make grade-check-views VIEWS_JOBS=1`` on the new views::

  check_views: abstract: PASS, 800 signal pins held to the DEF and the port table (name, layer, edge, position, order), obstructions checked on M1, M2, M3, M4, M5, M6, M7, M8, M9
  check_views: reference pins: PASS, 800 signal and 2 supply pins held to build/layout/12_final.def (name, layer, shape and position, order)
  check_views: timing func SS: PASS, 3156 figures compared, 0 off by more than 3 ps, largest difference 0.8 ps (hold scan_in[23] rise); ...
  check_views: timing func TT: PASS, 3156 figures compared, 0 off by more than 3 ps, largest difference 0.4 ps (hold ft_in[164] fall); ...
  check_views: timing func FF: PASS, 3156 figures compared, 0 off by more than 3 ps, largest difference 0.5 ps (late scan_out[20] fall); ...
  check_views: timing shift SS: PASS, 3160 figures compared, 0 off by more than 3 ps, largest difference 1.1 ps (hold scan_in[23] rise); ...
  check_views: timing shift TT: PASS, 3160 figures compared, 0 off by more than 3 ps, largest difference 0.6 ps (hold ft_in[164] fall); ...
  check_views: timing shift FF: PASS, 3160 figures compared, 0 off by more than 3 ps, largest difference 0.4 ps (hold ft_in[173] fall); ...
  check_views: PASS

.. list-table:: Hold of ``out_ready`` falling (ps, ideal slews)
   :header-rows: 1

   * - Mode and corner
     - OpenSTA
     - Model before
     - Model after
     - Difference before
     - Difference after
   * - ``func`` SS
     - 157.2
     - 168.7
     - 156.6
     - +11.5
     - -0.7
   * - ``func`` TT
     - 122.8
     - 129.9
     - 122.4
     - +7.1
     - -0.4
   * - ``func`` FF
     - 104.5
     - 110.7
     - 104.3
     - +6.2
     - -0.1
   * - ``shift`` SS
     - 131.9
     - 143.2
     - 131.0
     - +11.3
     - -0.9
   * - ``shift`` TT
     - 103.0
     - 110.0
     - 102.5
     - +7.0
     - -0.5
   * - ``shift`` FF
     - 87.6
     - 93.7
     - 87.3
     - +6.1
     - -0.3

OpenSTA's figures are the same as run 11's to the last digit, since the
netlist and SPEF did not change.

Releases 1.0 and 1.1
--------------------

Both levels' views were built again in a scratch folder with the new scripts.
Release 1.1's six models and both resolved constraint files are byte for byte
equal to those in its hand-off folder. Release 1.0's hand-off folder predates
the last rebuild of its final database, so its models differ from the new
ones in cell area and in the last digit of a few table entries. Its views were
therefore also built from the same database with ``flow/handoff.tcl`` as at
commit 2019e73, and the six models, both resolved constraint files, the
abstract and the SPEF are byte for byte equal to those of the new scripts. The
view checks of releases 1.0 and 1.1 were not run again.

Notes
-----

``flow/settings.tcl`` in the working tree differed from commit 2019e73 by a
new placement setting, and the settings file is an input of every layout
stage, so ``make grade-handoff`` began the grade's layout again. It was
stopped in its grid stage, after the floorplan stage had rewritten
``1_floorplan.odb`` and ``1_floorplan.def``. The new floorplan DEF matches the
grid stage's DEF of run 11 in die, rows, tracks, components, nets and signal
pins. The hand-off was then built by the grade's own sub-make with the grade's
GDS marked as old (``make -o``), so that no layout stage ran. Because the grid
stage's checksum is now newer than its database, the next build of the grade
will run the layout from the grid stage on.
