Run 6: release run from a clean checkout
========================================

``make signoff`` ran from a clean clone of commit 26faaba, with an empty build
folder: the design, flow and constraints of run 5 (RTL frozen at 1340ba7).
Synthesis gave the same 56,784 cells and the layout the same database, and the
sign-off figures of both variants equal run 5's to the last digit.

::

  SIGNOFF FAIL crux_ebc-func (not signed off): 28 passed; failed: record
          error run: runs/signoff.csv has no row for crux_ebc-func: run once with --record, and commit it
  SIGNOFF FAIL crux_ebc-shift (not signed off): 28 passed; failed: record
          fail excepted_endpoints: 460, recorded as 440 (within 0.02)
          fail wire_length_um: 3.566e+05, recorded as 3.6544e+05 (within 7.31e+03)
  figures: setup_slack_ns=0.073316 hold_slack_ns=0.000646 power_mw=60.852 (func)

At commit 26faaba the record file held no row for the functional variant and
run 4's row for the shift variant, whose layout came from the intake before
1340ba7. Run 5 recorded both variants afterwards (commit 6d57147). Compared
with the rows now committed, every recorded figure of both release variants
lies within the record check's bounds. The staggered-shift flush and the
four-state reset check of the release build's final netlist passed.

The testbench gained a check after this run (the backpressure runs now hold
the port as a raw MRP pass of lane 2 ends). The function checks were run again
on it over the run 5 netlists: lock, design, bench, coverage, mutants (29 of 30
and 19 of 20 caught) and gatesim all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Setup, worst mode and corner (ps)
     - +73.3
     - +73.3
   * - Hold, worst mode and corner (ps)
     - +0.6
     - +0.6
   * - Drop, functional peak, VDD and VSS
     - 1.23%, 1.47%
     - 1.23%, 1.47%
   * - Drop, shift, VDD and VSS
     - 0.74%, 0.73%
     - 0.74%, 0.73%
