Run 1: first route, macro clocks on register leaves
====================================================

The first pass through the new stages built the clock tree, repaired at both
corners and routed the three-lane netlist of commit ``c7e23f4``. Global routing
ended with no overflow and 59.6 ps of setup slack and 15.0 ps of hold slack on
its estimates, so detailed routing was started. It stopped after seven rounds
with 146 violations, every one of them on M4 within 0.1 um of the pin edge of
lane 1's plane file. The router reported them as end-of-line keep-out
violations between a lane 1 signal net and VDD on M4; its log lines are
among the log excerpts in ``tools/README.rst``.

The clock report of the repaired placement showed a second fault. The lane
buffers and plane files had been hung directly on the nearest register leaf net
of their lane, 10 to 50 um from its buffer. That load made the leaf, and the
registers on it, up to 80 ps late, and the port registers spread 82 ps around
their mean against a window of 30 ps.

::

  LATE 407.4 g_lane[1].u_lane.g_bank[0].u_buffer.u_ram/clk
  LATE 385.2 g_lane[1].u_lane.u_context.issue_bank$_DFFE_PP_/CLK
  slow  port registers 744  mean 301.5  earliest -7.5  latest 82.4

Diagnosis
---------

The plane file's M4 pins and its own M4 supply pins end at the same edge. On the
west side the pin edge of the mirrored macro falls 0.42 of a track past an M5
track, and the router reaches every pin cleanly. The east row, laid from the
core edge inwards, put the plane file's pin edge 0.58 of a track past one, and
the via landing at the pin end came too close to the end of the supply pin
beside it. The fakeram pins, with wider spacing, were clean at either offset.

Fix
---

East macros are moved west by less than one track so that their pin edge has
the west row's offset, and the next macro is shifted by the same amount to keep
the 5 um clearance. Each macro now gets its own clock buffer, a copy of the
nearest leaf buffer on the same parent net, placed in the clearance in front of
its pins. The register leaves then keep their own load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Router violations
     - 146
     - 0
   * - Port registers from their mean, slow (ps)
     - 82.4
     - 13.3 (extracted)
   * - clk skew over all registers, slow (ps)
     - 114 (macros included)
     - 27.4 (extracted)
   * - Setup WNS at global route (ps)
     - +59.6
     - +52.4
