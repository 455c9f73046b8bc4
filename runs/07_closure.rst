Run 7: port hold in both modes, macro clocks, the byte-out path and the side pins
================================================================================

Run 7 is the layout of commit 202af28: the RTL without the third byte-out path
(commit 8ca1393), a new hold ECO stage, macro clocks balanced to their lane, and
the west and east pins moved off the macro rows.
Both sign-off variants ran on it with ``--record``. The functional variant
passed and the shift variant failed one check, ``exceptions``, which commit
8115fa2 mended together with the shift constraints of the functional ports
(see below). The release run (``runs/08_release.rst``) rebuilt that commit
from a clean checkout.

::

  SIGNOFF PASS crux_ebc-func: 28 passed
  figures: synth_cells=56028 die_area_um2=25390 cell_area_um2=9279.5 power_mw=61.085
           setup_slack_ns=0.078622 hold_slack_ns=0.016441
  drop/VDD 1.2304 % (at most 2.4), 8.61 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram
  drop/VSS 1.4724 % (at most 2.4), 10.3 mV at g_lane[2].u_lane.u_plane_file.u_file
  SIGNOFF FAIL crux_ebc-shift: 27 passed; failed: exceptions
  fail reasons: 2 of 12 exceptions have no reason: set_max_delay at
           constraints/crux_ebc_shift.sdc:83, set_false_path at constraints/crux_ebc_shift.sdc:84
  figures: power_mw=35.897
  drop/VDD 0.73886 % (at most 2.4), 5.17 mV; drop/VSS 0.73214 % (at most 2.4), 5.12 mV

Slack by mode and corner from the functional run (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +78.6 / +275.0 / +343.1
     - +38.8 / +25.2 / +16.4
   * - ``shift``
     - +330.0 / +472.8 / +531.0
     - +38.8 / +25.2 / +16.4

Port hold in shift
------------------

Run 5 passed hold in shift at FF by 0.6 ps on ``ring_in_valid``. Sign-off times
the functional ports in shift against a scan clock and the scan ports in
functional mode against ``clk``, but the flow's constraints gave each port only
its own mode's clock, so the flow's hold repair never saw those paths.

The run 5 trial added the other mode's budgets to the flow's constraints with
``-add_delay`` and lost setup at global route (+60.0 to +16.8 ps). We rebuilt
that trial and read its paths. The extra hold buffers sat on port paths
(feedthrough 555 against 252, intake 254 against 180, scan 87 against 51,
ring 54 against 36), but no port path came near setup: after global route the
intake kept 364.6 ps, the codestream 108.4 ps and the feedthrough 278.3 ps. The
loss came from the setup repair after global routing, which sized every cell
at once when setup was met and gave the slack away for area. The worst
endpoint after it was inside lane 0's SPP byte-out stage. The same happened in
a later run without the trial's constraints (63.8 to 17.7 ps). Since commit
e3d8cb3 that repair touches failing paths alone, by an option of the
router's own that a hook in ``tools/`` sets.

The fix is a scripted hold ECO on the routed database (``flow/eco.tcl``, stage
``11_eco``). It reads both sign-off constraint files as two modes and repairs
hold in four scenes (each mode at SS and FF) to the flow's 15 ps margin, then
routes the changed nets incrementally. The flow's own constraints are
unchanged. On run 7 it inserted 1,155 hold buffers, and the flow's worst hold
rose from 0.8 ps (shift at FF) to 16.7 ps, with setup unchanged at 68.6 ps on
the flow's extraction.

Port hold by port group, worst port of each group, on the flow's extraction
(``make port-timing``), in ps. Before is the layout of commit 03cc620 (run 5's RTL and flow, built
again), after is the final layout of commit 8115fa2 under its constraints. The shift figures before that commit timed the
intake, codestream and feedthrough ports across groups, hence their size.

.. list-table::
   :header-rows: 1

   * - Group
     - func FF
     - func SS
     - shift FF
     - shift SS
   * - intake
     - 23.4 / 24.5
     - 78.8 / 72.9
     - (1302.5) / 25.4
     - (1374.5) / 72.0
   * - codestream
     - 17.5 / 30.0
     - 68.9 / 72.4
     - (2517.9) / 30.9
     - (2570.4) / 71.5
   * - ring
     - 14.0 / 42.1
     - 47.4 / 96.7
     - 1.2 / 27.9
     - 21.2 / 70.1
   * - feedthrough
     - 13.8 / 24.1
     - 56.5 / 71.3
     - (1269.8) / 24.9
     - (1309.2) / 70.5
   * - scan
     - 23.9 / 21.5
     - 48.9 / 65.5
     - 16.7 / 20.4
     - 52.3 / 62.2

Sign-off reads port hold a little lower than the flow's extraction (run 5:
0.6 against 1.2 ps on ``ring_in_valid``). Run 7's worst hold in either mode is
16.4 ps at FF, inside the block, not at a port.

Macro clock arrival
-------------------

In run 5 the SRAMs saw their clock 15 to 25 ps and the plane files 27 to 42 ps
after the mean of their lane's registers at SS. The clock report of that layout
gives the cause. Each macro hung on a copy of its nearest register leaf buffer,
on the same parent net, and the macro buffer's input arrived within 1 to 8 ps
of the register leaves. The stage behind it took 43 ps into one SRAM clock pin
and 64 ps into the plane file's two pins, against 25 ps from a leaf buffer to
its registers, because each macro pin loads the buffer with 25 fF, as much as
a whole leaf of registers. A larger copy did not help (BUFx24 gave the same
arrival within 5 ps).

The clock tree stage now tries, for each macro, four buffer sizes on three taps
(the leaf's parent net, the net one level up, and the net one level up behind
a second buffer, as the registers' own branch runs), and keeps the one whose
arrival at SS comes closest to its lane's registers. The clock report now
gives every macro against its lane's mean at SS and FF.

.. list-table::
   :header-rows: 1

   * - Macro clock against its lane's registers (ps)
     - Run 5 layout, SS
     - Run 5 layout, FF
     - Run 7, SS
     - Run 7, FF
   * - lane buffers (6 SRAMs)
     - +14.7 to +25.2
     - +11.9 to +19.2
     - -9.0 to -1.4
     - -0.4 to +1.9
   * - plane files (3)
     - +26.9 to +42.4
     - +18.0 to +24.3
     - -10.7 to +8.5
     - -3.6 to +6.6
   * - worst
     - 42.4
     - 24.3
     - 10.7
     - 6.6

The third byte-out (review R11)
-------------------------------

The probe build's bound checker saw no decision with more than two byte-outs on
the pass-engine vectors or in any top-level run, and the model saw two in one
decision of 1,105,122 (directed block 4). Commit 8ca1393 removed the third
byte-out path. Both layouts below went through the flow of commit e3d8cb3.

.. list-table::
   :header-rows: 1

   * - 
     - With the third path
     - Without it
   * - Cells after synthesis
     - 56,784
     - 56,028
   * - Lane cells
     - 17,518 to 17,680
     - 17,434 to 17,522
   * - Worst C/CT/byte-out path, SS, flow's extraction
     - +59.5 ps
     - +77.3 ps
   * - Worst setup of the block, SS, flow's extraction
     - +46.7 ps
     - +68.6 ps

The netlist gave a die of 200.502 x 126.630 um (25,390 um2) at 52% starting
utilization, under the goal of 25,479 um2.

Pins behind the macro rows
--------------------------

In run 5's layout 94 of 147 west pins and 41 of 123 east pins sat behind a
macro row. Their nets reached the core over the macros on M5 and M6 to a port
buffer just past the row, 17 um on average against 1.5 to 4 um for a pin in
the open span, and 48 of them also ran along the 1.08 um margin between the
die edge and the macros for 2 to 16 um (``out_data[22]`` 15.8 um,
``in_data[24]`` 16.4 um). Every pin has one port buffer, and none needed a
further repeater. The floorplan now spreads each edge's pins over its open span
in the same order (west 0.240 um pitch over 36.4 um, east 0.624 um over
77.5 um). From ``scripts/pin_routes.py``:

::

  run 5 layout
  side  place   pins  top layer M4/M5/M6/M7  mean length  mean reach  margin runs
  west  behind    94  12/ 9/70/ 3            17.1 um      17.0 um     31
  west  open      53  53/ 0/ 0/ 0             1.5 um       1.5 um      1
  east  behind    41   7/ 7/24/ 3            17.0 um      17.2 um     17
  east  open      82  78/ 3/ 1/ 0             3.7 um       4.0 um      3
  run 7
  west  open     147  142/ 3/ 0/ 2            2.4 um       1.6 um      3
  east  open     123  123/ 0/ 0/ 0            1.2 um       1.6 um      0

The three short runs left on the west edge are 2.3 to 3.2 um long. The moved
``clk`` pin also shortened the tree's root: insertion at SS fell from 306 to
264 ps.

The held-port test of mutant 109
--------------------------------

The backpressure run's twelve holds now count, in the probe build, the holds
that reach the case they were placed for (a raw MRP word of plane 3 behind a
full segment queue, with the termination and plane 2 records waiting). Nine of
twelve reach it with either seed, and the run fails if none does
(``tb/README.rst``).

What was not checked
--------------------

- The flow's port timing is its own extraction, not sign-off's. Sign-off's
  figures for the ports are those of its slack check.
- The clock report's macro figures at SS and FF come from the flow's
  extraction of the final database.
- DRC is sign-off's, which samples windows of the die.
