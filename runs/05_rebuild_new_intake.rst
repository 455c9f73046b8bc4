Run 5: rebuild on the new intake RTL, and the port hold in shift
================================================================

The intake changed after run 4 was synthesized, so the whole flow ran again from
synthesis (56,784 cells, 2.8% SLVT). Global routing had no overflow, setup at
+60.0 ps and hold at +15.0 ps on its estimates, and the router finished with no
violation. Both sign-off variants then ran on this database.

::

  SIGNOFF PASS crux_ebc-func: 28 passed
  figures: setup_slack_ns=0.073316 hold_slack_ns=0.000646 power_mw=60.852
  drop/VDD 1.2334 % (at most 2.4), 8.63 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram
  drop/VSS 1.4731 % (at most 2.4), 10.3 mV at g_lane[2].u_lane.u_plane_file.u_file
  SIGNOFF PASS crux_ebc-shift: 28 passed
  figures: power_mw=35.741
  drop/VDD 0.73971 % (at most 2.4), 5.18 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram
  drop/VSS 0.73357 % (at most 2.4), 5.13 mV at g_lane[2].u_lane.u_plane_file.u_file

Hold now passed by only 0.6 ps, in shift at FF, on ``ring_in_valid`` into the
ring node's input register. The next closest were ``ring_in_data`` in the same
mode and ``scan_in[28]`` in functional mode (10.0 ps at FF).

Diagnosis
---------

Sign-off times the functional ports in shift mode against the scan clock of the
group that owns their registers, and the scan ports in functional mode against
``clk``. The flow's SDC gave each port only its own mode's clock, so hold repair
never saw these paths. In shift the ring node's registers are clocked through
the ring mux from ``scan_clk0``, whose branch is balanced differently from
``ring_clk``'s.

Trial, not adopted yet
----------------------

We tried a flow SDC that adds the other mode's budget to every port with
``-add_delay``. Under that SDC, with placement estimates, the port hold of the
run 5 database and of a layout rebuilt with it compare as follows.

.. list-table::
   :header-rows: 1

   * - Port (estimate, ps)
     - Run 5
     - With the added budgets
   * - ``ring_in_valid``
     - 16.6
     - 26.0
   * - ``ring_in_data[10]``
     - 18.7
     - 27.4
   * - ``scan_in[28]``
     - 22.7
     - 34.9
   * - Hold buffers behind the tree
     - 1,825
     - 2,161
   * - Setup after global route repair (ps)
     - +60.0
     - +16.8

Sign-off read about 16 ps less than these estimates on the port paths, so the
rebuilt layout should keep about 10 ps. It was taken only to global route (no
overflow) and was not signed off. Its setup after the repair at global route
fell to +16.8 ps, which needs a look before the change goes into the flow's
SDC and replaces run 5.
