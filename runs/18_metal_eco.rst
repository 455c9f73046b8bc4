Run 18: the metal-only ECO on the derivative's base
===================================================

Run 18 made the first metal-only ECO on run 17's base, level
``crux_ebc_4lane_eco1``, and signed off both variants with ``--record``. It
ran in the working build from the inputs of commit ed400f1, the ECO's own
stages at four threads on cores 0 to 3 and the two sign-off runs side by side
at seven threads each. The functional run of that pair stopped after its
coverage check, 547 s in, without a verdict or a report, at a time when the
machine had about 9 of its 47 GB free, a few minutes after the path report of
this record had run beside the pair. The cause was not found in that session; the
kernel's log, read during run 20, shows that its out-of-memory killer stopped the run's
own process (python3, 8.5 GB resident) at 14:52, as it stopped one of the derivative's
two runs in run 20. The functional run was made again alone at twelve threads, beside
the ECO's hand-off views.

Logic stage
-----------

The patched RTL synthesized to 72,374 cells in 21 s, the reference of
equivalence. ``metal_eco/map_nets.py`` found the 24 nets that the gates take
in the base's final netlist, and the logic stage took the nearest free spare
of each kind::

  metal eco logic: 520866 cells at the start
  metal eco logic: 561 free spare gates
  intake_taken      nor2   spare_r2c1_nor2_1      r2c1    u_intake._0414_ _1201_ -> eco1_intake_taken (7.2)
  ...
  status_idle       oai22  spare_r2c3_oai22_0     r2c3    eco1_any_block u_registers._0631_ u_registers._0652_ -> u_ring_node._0607_/A1 (7.9)
  id_bit1           or2    spare_r2c3_or2_0       r2c3    u_ring_node._0296_ eco1_id_load -> u_ring_node.data_low[1]$_DFFE_PP_/D (17.6)
  metal eco logic: 20 spare gates on 10 islands, 56 nets changed (12 tie nets)
  metal eco logic: no cell added, removed, moved or resized

The cell count includes fillers and taps. The full table is in the
specification. ``make metal-eco-logic-check`` holds the list of changed nets
to the nets whose pins differ from the base's (``logic nets: 56 nets changed,
56 listed``) and fails on a list with one net left out (``logic nets: FAIL,
net _0271_ changed but is not listed``). The stage's own cell check failed on
a copy with one spare moved, and ``map_nets.py`` fails on the ECO's netlist,
where ``data_low[0]`` no longer loads a constant 1.

The equivalence checker proves the logic stage's netlist equal to the patched
RTL in about a minute (exit 0, with scan_en held at 0 and the registers not
paired one to one).

The same proof on the base's final netlist should end as not equivalent, but
ended undecided (exit 2) after about 20 minutes, finding no relation between
the registers, and two more trials with the resets named and with the
registers paired ended the same way. The checker's verdicts on both netlists
are among the log excerpts in ``tools/README.rst``.

So the proof does not pass on a netlist that differs, but ``make
metal-eco-equivalence-miss``, which asks for a definite difference, fails and
stays a listed miss. Sign-off's own ``equiv`` and ``rtl`` checks compare the
ECO's final netlist with the patched synthesis and RTL (below).

Routing, splice and final database
----------------------------------

::

  metal eco route: 56 nets to route, 36 of them had wires; 83977 nets held
  metal eco route: M2 to M3 leaves 0 violations and 0 open nets
  metal eco route: routed on M2 to M3; wire by layer M2 812.35 um, M3 418.11 um
  splice: 56 of 56 changed nets spliced into build/crux_ebc_4lane_eco1/layout/3_splice.def
  splice: vias: VIA12 350, VIA23 1022
  metal eco final: 0 antenna violations on the 56 changed nets, 0 in the design

The longest changed net, the intake's ``block_accepted`` to the west half's
gate, has 110.4 um of wire. The wire comparison holds every net to the base::

  wires: 871 clock nets traced from 14824 clock pins, from clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 test_mode; 33 tie nets on clock pins left out
  wires: 84013 nets in the base, 84033 in the ECO, 56 listed as changed
  wires: clock nets: 871 compared, 871 equal
  wires: nets: 83106 compared, 83106 equal
  wires: special nets: 2 compared, 2 equal
  wires: PASS

It fails when one changed net is left off its list. The spare count on the
ECO's DEF finds all 693 spares, 20 of them used and the rest on their ties.

Masks
-----

``make metal-eco-gds-diff`` compares the base's GDS with the ECO's layer by
layer::

  layer     name               class   base only   ECO only   XOR area um2
  19/0      M1 drawing         metal          88        107         0.0000  (same geometry)
  20/0      M2 drawing         metal         377       1633        14.4837
  21/0      V1 drawing         via            88        107         0.0632
  25/0      V2 drawing         via           118        923         0.3373
  30/0      M3 drawing         metal         281       1424         8.1709
  35/0      V3 drawing         via            45          0         0.0194
  40/0      M4 drawing         metal          98          0         3.1025
  45/0      V4 drawing         via            15          0         0.0086
  50/0      M5 drawing         metal          53          0         0.4694
  55/0      V5 drawing         via            12          0         0.0092
  60/0      M6 drawing         metal          29          0         3.5059
  65/0      V6 drawing         via             6          0         0.0061
  70/0      M7 drawing         metal           9          0         0.5540
  gds diff: metal and via layers that differ: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
  gds diff: other layers that differ: none
  gds diff: PASS

The ECO changes 12 masks. Its new wires use only M2, M3, V1 and V2, but 12 of
the source nets that gain a load had run on M4 to M7, and the router removed
those wires when it routed the nets again low. M1 has the same geometry. The
comparison fails on a copy of the base's GDS with one shape added on layer
7/0 (``make metal-eco-gds-diff-miss``). Keeping the old wires and routing only
a branch to each new load was tried four ways; the router either used M4 to
M6 again or left 4 to 19 violations, so this stays open.

New path classes
----------------

Worst paths in functional mode with extracted wires, on the base's final
database and on the ECO's (``make metal-eco-paths``):

.. list-table::
   :header-rows: 1

   * - Path class
     - Setup SS, base
     - Setup SS, ECO
     - Hold FF, base
     - Hold FF, ECO
   * - ``idle`` into ``read_hold[9]``
     - 491.9 ps
     - 282.9 ps (from ``u_intake.beat_index[0]``)
     - 51.7 ps
     - 54.1 ps (67.3 ps through the new nets)
   * - revision gate into ``data_low[0]``
     - 853.3 ps
     - 720.3 ps
     - 65.1 ps
     - 96.5 ps
   * - revision gate into ``data_low[1]``
     - 829.8 ps
     - 718.5 ps
     - 78.2 ps
     - 106.4 ps

Verification
------------

::

  scan_chain_params: 32 chains, 14704 flops, 459 to 460 long
  scan_shift: PASS on build/crux_ebc_4lane_eco1/layout/final.v, 32 chains flushed
  XCHECK PASS
  reset_xcheck: PASS
  bench_probes: PASS
  mutant_check: PASS, idle_ignores_queue caught by 1 of 12 runs
  mutant_check: PASS, idle_ignores_handoff caught by 1 of 12 runs
  metal-eco-bench-miss: PASS, the bench fails on the derivative's RTL with 17 failing lines
  check_spares: PASS

The reset check ran on the patched RTL and on the final netlist, where
``idle`` read 1 at all 428 clock edges after reset had acted. It fails where
the watched signal is unknown (``make metal-eco-reset-xcheck-miss``,
``XCHECK FAIL at 5000: idle x``). Both mutants are caught by the ring run
alone: the queue mutant in the drain, while the final beat waits, and the
hand-off mutant in the reads two to four cycles after a last beat. On the
derivative's RTL the patched bench fails with ``ID reads ebc00401, metal
revision 02 expected`` and ``STATUS.idle reads 0, expected 1 for a read that
reaches the core in cycles 425 to 483``. The drain at seed 1 landed ``hold``
at beat 158 of the block, after the write issued at beat 100, and ``idle``
read 0 on four polls while the final beat waited 580 cycles and 1 on the
first poll after it left.

Sign-off
--------

::

  signoff/crux_ebc_4lane_eco1.toml shift: SIGNOFF PASS crux_ebc_4lane_eco1-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS crux_ebc_4lane_eco1-func: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       10 of 10 items passed
  frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers, layer/M8, layer/V8, layer/M9: 0 changes each
  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each); nets_rerouted 56 (at most 60)
  check_targets: PASS slvt_share: 2.7% (2196 of 82806 cells, at most 25%) in build/crux_ebc_4lane_eco1/layout/final.v
  check_targets: PASS ir_drop crux_ebc_4lane_eco1-func VDD: 1.57% at the workload's power (at most 2.4%, which is 3% at 1.25 times the power)
  check_targets: PASS ir_drop crux_ebc_4lane_eco1-func VSS: 1.34% at the workload's power (at most 2.4%, which is 3% at 1.25 times the power)
  check_targets: PASS, 9 of 9 targets met

The frozen and goal lines are condensed from the report's items. Sign-off's
``equiv`` check proves the final netlist equal to the patched synthesis and
its ``rtl`` check compares it with the patched RTL; both pass. The target
checks ran by hand after the functional run, together with the wire and GDS
comparisons above and the changed-net check, since the sign-off rule had
stopped on the missing functional report. The hand-off views pass their
check, with the abstract's pins held to the base's final DEF (largest
difference of a timing model 1.0 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (base)
     - Run 18 (ECO)
   * - setup, SS, ``func`` / ``shift``
     - +77.0 / +320.2 ps
     - +77.0 / +320.0 ps
   * - hold, FF / SS
     - +14.6 / +39.5 ps
     - +14.8 / +39.5 ps
   * - clock skew (sign-off), insertion at SS
     - 35.5 ps, 303 ps
     - 35.5 ps, 303 ps
   * - port registers from their mean, SS / FF (clock report)
     - 19.2 / 9.6 ps
     - 19.2 / 9.6 ps
   * - functional peak power, drop VDD and VSS
     - 80.7 mW, 1.57% and 1.34%
     - 80.7 mW, 1.57% and 1.34%
   * - shift power, drop VDD and VSS
     - 48.3 mW, 0.94% and 0.66%
     - 48.3 mW, 0.94% and 0.66%
   * - cells, spares free
     - 82,806, 693
     - 82,806, 673
   * - wire
     - 481,060 um
     - 481,855 um
   * - ``ID``, ``STATUS`` bit 9
     - ``0xEBC0_0401``, 0
     - ``0xEBC0_0402``, ``idle``

The ECO left the block's worst paths, its clock tree and its drop where they
were, and hold at FF moved by 0.2 ps. The remaining open items are the 12 changed masks and the
equivalence proof on the base's netlist that ends undecided, both above.
Nothing else that the sign-off command or the project's checks run was left
out, apart from the DRC windows that sign-off does not draw.
