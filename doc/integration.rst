Integration notes
=================

Crux-EBC is handed over as one hard block, ``crux_ebc``, with three lanes. The
SoC carries four copies, one for each 2160p30 4:2:0 channel. This page lists
what chip integration needs beyond the interface document.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - routed database
     - ``crux_ebc.odb``, ``crux_ebc.def``
     - the last stage of the layout flow
   * - layout
     - ``crux_ebc.gds``
     - streamed with the platform's layer map, SRAMs as black boxes
   * - abstract
     - ``crux_ebc.lef``
     - pins in the team's order (interface document, Ports)
   * - timing
     - ``crux_ebc_SS.lib``, ``crux_ebc_TT.lib``, ``crux_ebc_FF.lib``
     - one corner per session, from constraints without driving cells
   * - netlist
     - ``crux_ebc.v``
     - scan stitched
   * - parasitics
     - ``crux_ebc.spef``
     - from the final layout
   * - constraints
     - ``crux_ebc_func.sdc``, ``crux_ebc_shift.sdc``
     - by mode

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``ring_clk`` at 100 MHz, with no phase relation.
Both resets are active low and may be asserted and released at any time, but
must stay low for at least two cycles of their own clock. Each can be used
alone; the interface document gives what a reset of one domain does to the
other. The SoC must not rely on ``ft_out`` during reset being anything other
than ``ft_in`` of two cycles before, because the feedthrough has no reset.

The block's port budgets count from the mean arrival of its clock at the port
registers: 470 ps on the intake, 590 ps on the codestream, 530 ps on the
feedthrough and 4 ns on the ring. The neighbours' budgets must be met against
the insertion delay that the timing views give.

Scan
----

In test mode (``test_mode`` at 1, ``scan_en`` at 1) the tester drives the four
scan clocks at 200 MHz a quarter period apart, so that only a quarter of the
flops switch on any edge. Chains ``8g`` to ``8g+7`` belong to group ``g``,
enter on ``scan_in`` on the west edge and leave on ``scan_out`` on the east
edge. The flops have only an inverting output, so each chain inverts once for
every flop. The chain list of the build (``build/layout/scan_chains.txt``)
gives the order and length of every chain. Capture is not a sign-off mode of
this block, and the SoC's test program must time it.

Power
-----

The block is flat and draws its supply straight from the bumps above it, on a
50 um checkerboard of VDD and VSS landing on M9. The static drop limit of 3%
per rail at 1.25 times the workload power is the block's whole share: the
drops of the levels add, so a package or a parent grid between the bumps and
the block must take its own share from the SoC budget, not from this one. The
SRAM power in the drop analysis (2.0 mW for each 256x64 SRAM and 1.5 mW for
each 128x64 file) is an estimate.

Floorplan
---------

The video feedthrough enters on the north edge and leaves on the south edge at
the same x for each bit, in the centre band of the block. The ingest block
must sit to the north and the wavelet engine to the south. The intake, ring
and scan inputs are on the west edge, and the codestream and scan outputs on
the east edge.
