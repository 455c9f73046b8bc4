Integration notes
=================

Crux-EBC is handed over as one hard block, ``crux_ebc``, with three lanes. The
SoC carries four copies, one for each 2160p30 4:2:0 channel. This page lists
what chip integration needs beyond the interface document.

Views
-----

``make handoff`` writes the views below into ``build/handoff/`` from the final
database of the layout flow. Nothing in the folder is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - routed database
     - ``crux_ebc.odb``, ``crux_ebc.def``
     - copies of the last stage of the layout flow
   * - layout
     - ``crux_ebc.gds``
     - streamed with the platform's layer map, SRAMs as black boxes
   * - abstract
     - ``crux_ebc.lef``
     - pins in the order of the port table (interface document, Ports), every
       layer from M1 to M9 obstructed over the whole block
   * - netlist
     - ``crux_ebc.v``
     - the final netlist, scan stitched, with fillers and taps
   * - parasitics
     - ``crux_ebc.spef``
     - one extraction for the slow, typical and fast corners, because ASAP7
       has one set of RC rules
   * - constraints
     - ``crux_ebc_func.sdc``, ``crux_ebc_shift.sdc``
     - the sign-off constraints of each mode, which need the sign-off helpers
       that place each port budget at the registers' mean clock arrival
   * - constraints, resolved
     - ``crux_ebc_func_resolved.sdc``, ``crux_ebc_shift_resolved.sdc``
     - the same constraints as the slow model's session read them, each
       budget tied to its reference clock pin, without the driving cells
   * - timing
     - ``crux_ebc_func_SS.lib``, ``crux_ebc_func_TT.lib``,
       ``crux_ebc_func_FF.lib``, ``crux_ebc_shift_SS.lib``,
       ``crux_ebc_shift_TT.lib``, ``crux_ebc_shift_FF.lib``
     - one model for each mode and corner
   * - scan
     - ``crux_ebc_scan.json``
     - chains traced from the netlist, and the shift waveform

Each timing model is written in a session of its own, with only that corner's
cell libraries loaded (the SRAMs have their typical view at every corner). The
session reads the SPEF and then the mode's sign-off constraints without their
``set_driving_cell`` lines, because the driving cell names the slow library and
would be counted into every arc. The setup and hold arcs include the block's
derates but no clock uncertainty, which the parent adds. The clock-to-output
arcs carry no derate, so the parent's derate on the block's cells covers them.

A model cannot carry the block's own exceptions. Both resets are bounded by
``set_max_delay`` and have no hold check in the constraints, and the models give
them a plain setup arc against their clock instead. A scan input whose chain
starts in the ring node crosses from ``clk`` to ``ring_clk`` in functional mode,
under the same exceptions, and its model has plain setup and hold arcs against
``ring_clk``. ``work/`` keeps the log and run time of each
session and the constraints as each model read them.

``make check-views`` holds the views to each other. Every signal pin of the
abstract is compared with the DEF (layer, edge and position) and with the port
table (order and edge), and every layer that the DEF has wires on must be
obstructed. Each mode and corner is then timed in OpenSTA on the netlist and
SPEF with the constraints that its model read. For every input the setup and
hold figures, and for every output the early and late clock-to-output delays,
are compared with the model at ideal slews and the constraints' load. A
difference of more than 3 ps fails. The two timers reduce the same parasitics
each in their own way, and 3 ps lies well under the 10 ps hold uncertainty.
OpenSTA reads a copy of the kit's clock gate views without the arc condition
that stops a gate held open by ``scan_en`` from passing the rising edge, so that
the registers behind such gates are timed in shift mode as the models time them.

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
flops switch on any edge. ``scan_clk0`` rises at 0 ns, ``scan_clk1`` at 1.25 ns,
``scan_clk2`` at 2.5 ns and ``scan_clk3`` at 3.75 ns, each high for half the
period. Chains ``8g`` to ``8g+7`` belong to group ``g`` and shift on its clock
(``scan_clk0`` for group 0, and so on). They enter on ``scan_in`` on the west
edge and leave on ``scan_out`` on the east edge. The flops have only an
inverting output, so each chain inverts once for every flop.

The scan description of the hand-off, ``crux_ebc_scan.json``, is traced from the
final netlist. Each flop's ``QN`` is followed through buffers and inverters to
the ``SI`` of the next flop, and each flop's clock back through the clock tree,
the clock gates and its group's clock mux to a scan clock port. For every chain
it gives the ports, group, clock, length, whether the chain inverts, and the
flops in order from ``scan_in`` to ``scan_out``, for example::

  {"chain": 0, "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "group": 0,
   "clock": "scan_clk0", "length": 353, "inverts": true,
   "flops": ["g_lane[0].u_lane.entry_write_data[63]$_DFFE_PP_", ...]}

It also gives the waveform of the four clocks as the shift constraints create
them. ``make handoff`` stops if a chain is broken, leaves on another chain's
``scan_out``, passes a flop twice or shifts on another group's clock, or if a
scan flop lies in no chain. Capture is not a sign-off mode of this block, and
the SoC's test program must time it.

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
