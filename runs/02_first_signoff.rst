Run 2: first sign-off of the routed block
=========================================

With the macro clock buffers and the east row moved onto the M5 track offset,
the whole flow ran from synthesis to GDS in about four minutes of layout time
(tree 21 s, repair 24 s, global route 22 s, detailed route 23 s) and the
router finished with no violation. Global routing had no overflow, with setup at
+52.4 ps and hold at +15.0 ps on its estimates. The clock report on extracted
wires gave 27 ps of skew over all 11,175 registers at the slow corner and the
port registers within 13.3 ps of their mean.

The first whole sign-off run took 33 minutes. Timing, clocks, electrical
checks, routing, LVS and equivalence passed.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       22 of 22 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
          the direction perpendicular to the M1 length' at (157.65, 53.05)
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 1387 crossings with no [[crossing]] entry
  ERROR power        error run: power.workload is plusargs, or one of the bench's runs
  figures: setup_slack_ns=0.075432 hold_slack_ns=0.004412 cell_area_um2=9223.3

Diagnosis and fixes
-------------------

The one DRC marker lies at the left pin of an ``AO21x1`` in lane 1. The router
was allowed M1 and had laid 479 um of its own M1 at cell pins, and at this pin
its wire made the M1 over the cell's V0 wider than the V0. The detailed router
now starts at M2, as the global router already did. A rerun had no M1 wire and
no router violation. The deck had checked only 55 of the die's 273 windows, so
a clean full die rests on the next runs.

The crossings were unlisted. The configuration now names the handshake
synchronizers, the data that the handshake qualifies on each side, and the two
reset synchronizers (functional mode only, since sign-off does not search the
shift mode). The power workload named a run that the bench did not have yet. The
bench now has ``+test=dense`` and ``+test=shift``, and the configuration takes
the busy and shift windows that they print.

The bench and mutant failures came from the testbench, which was being changed
during the run, and the record check needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
   * - Setup slack, worst mode and corner (ps)
     - +75.4
   * - Hold slack, worst mode and corner (ps)
     - +4.4 (shift, FF)
   * - Router violations
     - 0
   * - DRC markers outside the stock rules
     - 1 (V0.M1.AUX.3)
   * - Cell area (um2)
     - 9,223
