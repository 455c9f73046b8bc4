Run 4: sign-off of both power workloads
=======================================

This run used the flow of run 2 with the detailed router starting at M2 and the
hold margin back at 15 ps. The router left no violation and no M1 wire, and the
layout of the netlist of 56,417 cells reached GDS in the same four minutes.
Sign-off ran twice on it: the functional peak (``+test=dense``, over the window
in which every lane codes) and the shift variant (``+test=shift``, 200 MHz
staggered shift with random fill).

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD  1.2399 % (at most 2.4), 8.68 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram
          drop/VSS  1.4713 % (at most 2.4), 10.3 mV at g_lane[2].u_lane.u_plane_file.u_file
  SIGNOFF PASS crux_ebc-func: 28 passed

The shift variant passed every check but one. Its drop was half that of the
functional peak, at 35.8 mW.

::

  PASS  ir           2 of 2 items passed
          drop/VDD  0.74186 % (at most 2.4), 5.19 mV at g_lane[0].u_lane.g_bank[0].u_buffer.u_ram
          drop/VSS  0.73257 % (at most 2.4), 5.13 mV at g_lane[2].u_lane.u_plane_file.u_file
  FAIL  rtl          5 of 6 items passed
          fail registers: 3 of 11271 registers' next states differ from the RTL:
          u_intake.current_bank, u_intake.in_ready, u_intake.write_bank
  SIGNOFF FAIL crux_ebc-shift (not signed off): 27 passed; failed: rtl

The intake RTL had changed between the two runs (lane-indexed reads through
copies), after the netlist of this layout was synthesized, so the layout was
older than the RTL. The functional run had compared the netlist before the
change landed. Run 5 rebuilds the layout from the new RTL.

The worst setup path at SS is the MRP engine's byte-out count in lane 1
(``count_down[0]`` to ``out_count[0]``), the C register and byte-out loop, with
76 ps to spare. Hold is closest at the ports, where the input delays have a
minimum of 0: ``ring_in_data[10]`` into the ring node's input register in shift
at FF (3.6 ps) and ``scan_in[26]`` into an intake register in functional mode at
FF (7.6 ps). Inside the groups the scan hops passed with the hold buffers of the
flow.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +76.4
     - +33.3
   * - func
     - TT
     - +262.7
     - +17.9
   * - func
     - FF
     - +334.9
     - +7.6
   * - shift
     - SS
     - +288.2
     - +24.9
   * - shift
     - TT
     - +490.3
     - +9.5
   * - shift
     - FF
     - +544.2
     - +3.6

Sign-off read 27.6 ps of skew, 285 ps of latency, 24.9 ps of slew at the clock
pins and the port registers within 13.2 ps of their mean. The flow's clock
report on the same database gives 28.3 ps of skew over all registers at SS,
11 to 23 ps inside each group in either mode, and the port registers within
14.2 ps (SS) and 11.5 ps (FF) of their mean. The macros are clocked 9 to 40 ps
after the mean of their lane's registers, the plane files latest.

Power of the functional peak was 60.9 mW at TT, 45.2 mW of it in the macros,
whose figures are estimates (typical Liberty views and the locked per-instance
power). The drop figures therefore rest on estimates too.

Not checked in this run: the DRC deck ran on 55 of the die's 273 windows. The
staggered-shift flush of the final netlist passed separately (32 chains of 352
and 353 flops).
