Integration notes
=================

Crux-EBC is handed over as one hard block, ``crux_ebc``, with three lanes. The
SoC carries four copies, one for each 2160p30 4:2:0 channel. This page gives
what chip integration and test need beyond the interface document.

Release 1.1 is release 1.0's routed block with one register more,
``BYTES_OUT``, added by an ECO. Its pins, outline, macros, power grid, bumps,
clock roots and port budgets are release 1.0's, so a parent built on release
1.0's views needs only the new views. Figures come from run 23
(``runs/23_port_reset.rst``), the sign-off of every level laid out again with
the port reset mend, and describe release 1.1 unless they name release 1.0.
The static drops and their maps come from run 24 (``runs/24_release.rst``),
the release run of the mended levels, whose final DEFs are byte for byte run
23's and whose drop is judged at feed points written from those DEFs; every
other figure of its sign-off reports equals run 23's. Release 1.2
adds a 1 GHz grade in the same outline and pins, release 1.3 a four-lane
derivative in an outline of its own, and release 1.4 spare cells in that
derivative and a metal-only ECO on it, each described in its own section
below.

Outline and pins
----------------

The die is 200.826 x 126.360 um (25,376 um2) with the core 1.08 um inside it.
Signal pins are 0.084 um long on the die edge. West and east pins are on M4 and
lie on the open span of their edge between the macro rows, top to bottom in the
order of the interface document's port table, bus bits from 0. The
feedthrough pins are on M5, bit 0 westmost, and ``ft_in[b]`` and ``ft_out[b]``
share the same x.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Span (um)
     - Pitch (um)
   * - west
     - ``clk``, ``rst_n``, ``in_valid``, ``in_last``, ``in_band[1:0]``,
       ``in_data[63:0]``, ``in_ready``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[15:0]``,
       ``scan_clk0`` to ``scan_clk3``, ``scan_en``, ``test_mode``,
       ``scan_in[31:0]``
     - M4
     - y 81.276 down to 46.236
     - 0.240
   * - east
     - ``out_valid``, ``out_last``, ``out_data[63:0]``, ``out_lane[1:0]``,
       ``out_plane[3:0]``, ``out_pass[1:0]``, ``out_length[15:0]``,
       ``out_ready``, ``scan_out[31:0]``
     - M4
     - y 81.276 down to 5.148
     - 0.624
   * - north
     - ``ft_in[264:0]``
     - M5
     - x 68.700 to 132.060
     - 0.240
   * - south
     - ``ft_out[264:0]``
     - M5
     - x 68.700 to 132.060
     - 0.240

The ingest block should sit to the north and the wavelet engine to the south,
the quantizer and the register ring to the west, and the packetizer to the
east. The exact pin positions are in the abstract (``crux_ebc.lef``).

Clocks and timing models
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Insertion, SS / FF (ps)
   * - ``clk``
     - the SoC's core clock
     - 1.176 ns (850 MHz)
     - ``func``
     - 264 / 160
   * - ``ring_clk``
     - the register ring
     - 10 ns (100 MHz)
     - ``func``
     - 103 / 62
   * - ``scan_clk0`` to ``scan_clk3``
     - the tester
     - 5 ns (200 MHz), rising 1.25 ns apart
     - ``shift``
     - 231 to 254 / 139 to 154

``clk`` and ``ring_clk`` have no phase relation. In functional mode
(``test_mode`` and ``scan_en`` at 0) use ``crux_ebc_func_SS.lib``,
``_TT.lib`` and ``_FF.lib``. In shift (both at 1) use ``crux_ebc_shift_*.lib``.
The models take the clock tree's insertion into their arcs, so the parent
times its own registers against the block's pins without further latency.
Capture with the scan clocks is not a mode of this block.

Each core-clock port's cycle is shared between the neighbour and the block.
The neighbour's share is the input or output delay of the block's
constraints, and the block's share inside the outline is the period less
that. Releases 1.0 and 1.1 run ``clk`` at 850 MHz and release 1.2 at 1 GHz,
where each neighbour keeps its share of the period. The ring budget and the
scan budget in shift are set against their own clocks and are the same in
every release.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - 850 MHz, neighbour / block (ps)
     - 1 GHz, neighbour / block (ps)
     - Hold inside the block
   * - intake (``in_*``)
     - ``clk``
     - 470 / 706
     - 400 / 600
     - at least 0 from the neighbour
   * - codestream (``out_*``)
     - ``clk``
     - 590 / 586
     - 502 / 498
     - at least 0 from the neighbour
   * - feedthrough (``ft_in``, ``ft_out``), each side
     - ``clk``
     - 530 / 646
     - 451 / 549
     - at least 0 from the neighbour
   * - ring (``ring_*``)
     - ``ring_clk``
     - 4,000 / 6,000
     - 4,000 / 6,000
     - at least 0 from the neighbour
   * - scan data in shift (``scan_in``, ``scan_out``)
     - the group's scan clock
     - 2,000 / 3,000
     - 2,000 / 3,000
     - at least 0 from the neighbour
   * - scan data in functional mode (``scan_in``, ``scan_out``)
     - ``clk``
     - as intake and codestream
     - as intake and codestream
     - at least 0 from the neighbour

The budgets count from the mean clock arrival at the block's port registers,
which sit within 16 ps of that mean at SS. The parent must therefore balance
its neighbours' clocks to that arrival, which is about 264 ps at SS in
releases 1.0 and 1.1 and 280 ps at SS in release 1.2. A neighbour clocked at
the block's pin instead loses the insertion from its share. At 1 GHz the
packetizer would then have 1,000 - (280 + 498) = 222 ps in place of 502 ps.

The block was signed off with every input driven by a BUFx4 and every output
loaded with 3 fF. A model cannot carry the block's own exceptions: see Views.

Byte counter
------------

Rate control reads ``BYTES_OUT`` and ``BLOCKS_OUT`` once a frame, over the
ring, and takes the differences from the last frame's values. Both count a
segment or block when its last word leaves its lane, so they agree about every
block whichever is read first, and each read holds every segment that left
its lane three or more ``clk`` cycles before the request reached the core. The
byte count wraps after about 0.63 s at the port's peak rate, about 19 frames
at 30 frames per second, so one wrap at most lies between two reads and a
difference modulo 2^32 is always right. ``CONTROL.clear`` clears both, with the
rule of the interface document for a segment that ends in the cycles of the
write.

Resets
------

Both resets are active low and asynchronous at the port, and each is
synchronized into its own clock. A reset must stay low for at least two cycles
of its own clock. They may be asserted and released in any order, and each can
be used alone:

- ``rst_n`` alone drops every block in flight. ``in_ready`` and ``out_valid``
  are 0 after the third ``clk`` edge that follows its fall (the fourth when
  the synchronizer resolves late), so no transfer happens while the units are
  in reset, and ``in_ready`` stays 0 up to the fourth (or fifth) edge after
  its rise. The ring keeps working and refuses core-register frames while it
  sees the core in reset.
- ``ring_rst_n`` alone clears the ring node. ``ring_out_*`` are 0 from the
  third ``ring_clk`` edge after its fall, and beats are taken again from the
  third edge after its rise. Coding goes on.

At power-up, hold both low for two cycles of ``ring_clk`` with both clocks
running. The interface document gives the exact cycles and the fate of a ring
access that a reset cuts off.

Feedthrough
-----------

The 265-bit video bus from the ingest block to the wavelet engine crosses the
block in two register stages on ``clk``: ``ft_out`` is ``ft_in`` of two cycles
before, in functional mode, also during reset, since the stages have no
reset. The first stage takes ``ft_in`` and the second drives ``ft_out`` within
the block's share of the port table, and each neighbour has its own share less
its clock skew to the block. In shift the feedthrough flops are in scan
groups 2, 1 and 3 (bits 0 to 66, 67 to 133 and 134 to 264) and shift with
their group. Release 1.2 moves eight bits from group 3 to each other group:
bits 0 to 7 are in group 0, 8 to 82 in group 2, 83 to 157 in group 1 and 158
to 264 in group 3.

Views
-----

``make eco-handoff`` writes the views below into
``build/crux_ebc_eco1/handoff/`` from the ECO's final database, and ``make
handoff`` writes release 1.0's into ``build/handoff/`` from the final database
of the layout flow. Nothing in either folder is committed.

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

``make check-views`` and ``make eco-check-views`` hold the views to each
other, and the second also holds every pin of the ECO's abstract to release
1.0's final DEF (name, layer, shape and order). Every signal pin of the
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

Chains 0 to 23 are 352 or 353 flops long, as in release 1.0. The ECO put its
66 new flops into group 3's chains 24 to 31, which are 360 or 361 flops long,
so a load takes 361 shift cycles.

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

Power and static drop
---------------------

The block is flat and draws its supply straight from the bumps above it, on a
50 um checkerboard of VDD and VSS landing on the M9 straps: 7 VDD and 8 VSS
bumps fall on the block. The static drop limit of 3% per rail at 1.25 times the
workload power is the block's whole share of the SoC budget. The drops of the
levels add, so a package or a parent grid between the bumps and the block must
take its own share from the SoC budget, not from this one. Sign-off judges 2.4%
at the workload's own power, which is the same limit.

.. list-table::
   :header-rows: 1

   * - Workload (run 24)
     - Power (mW): total, SRAMs, cells
     - VDD drop, worst place
     - VSS drop, worst place
   * - functional peak, 850 MHz, bench run ``dense``
     - 61.0, 45.2, 15.8
     - 1.24% (8.7 mV), lane 0 SRAM of bank 0
     - 1.47% (10.3 mV), lane 2 plane file
   * - scan shift, 200 MHz, random fill
     - 35.9, 24.1, 11.8
     - 0.74% (5.2 mV), lane 0 SRAM of bank 0
     - 0.73% (5.1 mV), lane 2 plane file

The ECO's 311 cells add 0.07 mW to the functional peak and 0.1 mW to shift
against release 1.0 (60.9 and 35.8 mW), and leave the drop within 0.01
points.

The SRAM power is an estimate on both counts: each SRAM's own Liberty view
(28.7 mW for the nine in the functional peak, 7.6 mW in shift) and the specification's 2.0 mW
for each 256x64 SRAM and 1.5 mW for each 128x64 file (16.5 mW), added on top.
The SRAMs also have typical views only, so every drop figure rests on these
estimates. The maps show the worst drop in each 1 um square of the die, with
full scale at the 2.4% bar (16.8 mV), and each carries its scale in mV and in
percent of the 0.7 V supply. The macros are black, and the white squares are
the rail's bumps, the feed points of sign-off's static analysis.

.. list-table::

   * - .. image:: ir_func_VDD.png
     - .. image:: ir_func_VSS.png
   * - functional peak, VDD (run 24)
     - functional peak, VSS (run 24)
   * - .. image:: ir_shift_VDD.png
     - .. image:: ir_shift_VSS.png
   * - scan shift, VDD (run 24)
     - scan shift, VSS (run 24)

Release 1.2: the 1 GHz grade
----------------------------

The grade ``crux_ebc_1ghz`` is a drop-in replacement for release 1.1 in the
SoC's faster part. It has release 1.1's function and cycle counts, and keeps
the die, core, ports, pins, pin order, M8 and M9 straps and bumps of release
1.0, so the parent keeps its floorplan and abstract and takes only the
grade's timing models. Inside the core everything is built anew: synthesis at
1 GHz, placement, clock tree, chains and routing. Figures come from run 23
(``runs/23_port_reset.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2 grade
   * - ``clk`` period
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
   * - ``clk`` insertion at the port registers, SS / FF
     - 264 / 160 ps
     - 280 / 169 ps
   * - port registers from their mean, SS
     - 17.3 ps
     - 16.4 ps
   * - intake, neighbour / block
     - 470 / 706 ps
     - 400 / 600 ps
   * - codestream, neighbour / block
     - 590 / 586 ps
     - 502 / 498 ps
   * - feedthrough, each side, neighbour / block
     - 530 / 646 ps
     - 451 / 549 ps
   * - functional peak power (bench run ``dense``)
     - 61.0 mW
     - 71.7 mW
   * - drop in the functional peak, VDD and VSS
     - 1.24% and 1.47%
     - 1.45% and 1.72%
   * - scan shift power and drop, VDD and VSS
     - 35.9 mW, 0.74% and 0.73%
     - 38.9 mW, 0.83% and 0.80%
   * - scan chains
     - 352 to 361 flops
     - 354 and 355 flops

The parent must balance the neighbours of the grade to its own insertion,
280 ps at SS, as the port table above says. A neighbour clocked at the
block's pins loses that insertion from its share, and at 1 GHz the
packetizer would then keep only 222 ps of its 502 ps. The ring, the register
map, the resets and the shift clocks are unchanged. The feedthrough's bits 0
to 7 shift in group 0, 8 to 82 in group 2, 83 to 157 in group 1 and 158 to 264
in group 3, so a tester program of release 1.1 must take the grade's scan
description (``crux_ebc_scan.json``).

The SRAM figures of the drop analysis are scaled to the grade's clock, 2.352
mW for each 256x64 SRAM and 1.764 mW for each 128x64 file. The same figures
apply in shift, where the clock did not change, so the shift drop is a
conservative bound.

``make grade-handoff`` writes the grade's views to
``build/crux_ebc_1ghz/handoff``: database, GDS, DEF, netlist, SPEF, the
grade's constraints, one timing model per mode and corner, the abstract and
the scan description. The abstract's pins equal release 1.0's, which ``make
grade-check-views`` checks against release 1.0's final DEF.

Release 1.3: the four-lane derivative
-------------------------------------

The derivative ``crux_ebc_4lane`` is release 1.1's function with four lanes
and 12 SRAMs at 850 MHz, for a channel that needs about a third more coding
rate. It keeps the ports, the pin order, the edge of each port group, the port
budgets, the register map, the resets, the shift clocks and the bump pitch,
so a parent built for release 1.1 swaps in a larger abstract and new timing
models. ``ID`` reports four lanes, ``out_lane`` carries lanes 0 to 3, and
block ``n`` goes to lane ``n mod 4``. Figures come from run 23
(``runs/23_port_reset.rst``), on the derivative with the spare cells of
release 1.4.

The die is 229.392 x 144.180 um (33,074 um2), with the core 1.08 um inside
it. The pins keep release 1.0's layers and order, on the derivative's own
spans.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
     - Pitch (um)
   * - west
     - as release 1.0, ``clk`` to ``scan_in[31]``
     - M4
     - y 99.084 down to 50.028
     - 0.336
   * - east
     - as release 1.0, ``out_valid`` to ``scan_out[31]``
     - M4
     - y 99.084 down to 46.380
     - 0.432
   * - north
     - ``ft_in[264:0]``
     - M5
     - x 82.956 to 146.316
     - 0.240
   * - south
     - ``ft_out[264:0]``
     - M5
     - x 82.956 to 146.316
     - 0.240

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3 derivative
   * - lanes and SRAM macros
     - 3 and 9
     - 4 and 12
   * - ``clk`` insertion at the port registers, SS / FF
     - 264 / 160 ps
     - 293 / 177 ps
   * - port registers from their mean, SS / FF (clock report)
     - 15.2 / 14.6 ps
     - 8.6 / 5.5 ps
   * - intake, neighbour / block
     - 470 / 706 ps
     - 470 / 706 ps
   * - codestream, neighbour / block
     - 590 / 586 ps
     - 590 / 586 ps
   * - feedthrough, each side, neighbour / block
     - 530 / 646 ps
     - 530 / 646 ps
   * - functional peak power (bench run ``dense``)
     - 61.0 mW
     - 80.6 mW
   * - drop in the functional peak, VDD and VSS
     - 1.24% and 1.47%
     - 1.65% and 1.35%
   * - scan shift power and drop, VDD and VSS
     - 35.9 mW, 0.74% and 0.73%
     - 48.4 mW, 0.98% and 0.67%
   * - scan chains
     - 352 to 361 flops
     - 459 and 460 flops
   * - array rate, natural-image workload
     - 650 samples per 1,000 cycles
     - 868 samples per 1,000 cycles (738 Msamples/s)

Both shares of each port budget follow the convention of release 1.2: the
neighbour's share counts from the neighbour's clock, balanced to the block's
mean insertion at its port registers, and the block keeps the rest of the
period. The derivative's insertion is 29 ps longer than release 1.1's, so the
parent must balance the quantizer, the packetizer, the register ring's node
and the ingest and wavelet blocks to 293 ps at SS (177 ps at FF). A neighbour
clocked at the block's pins loses that insertion from its share, which would
leave the packetizer 1,176 - (293 + 586) = 297 ps of its 590 ps.

The block time stays 5,025 cycles for a 12-plane natural-image block, so each
lane keeps its rate of 217 samples per 1,000 cycles and the array codes 868.
The dense run keeps the codestream port busy in 15.7% of its cycles and never
holds a beat against ``out_ready``, so the port is not what limits the
derivative.

The scan groups differ from release 1.1's: the core registers and the byte
counter shift in group 3, and the feedthrough's bits 0 to 89 shift in group 0,
90 to 144 in group 2, 145 to 201 in group 1 and 202 to 264 in group 3. A load
takes 460 shift cycles. A tester program must take the derivative's scan
description (``crux_ebc_scan.json``).

Power per area stays at about 2.4 mW per 1,000 um2, and the 15 bumps of the
50 um grid now lie inside the die, so the drop stays near release 1.1's
although each bump carries about 31% more current. The SRAM figures are the
specification's estimates, so these drops are estimates too. The maps of each
workload and rail are ``doc/ir_4lane_*.png``, on the scale of the other
levels' maps.

``make four-lane-handoff`` writes the derivative's views to
``build/crux_ebc_4lane/handoff``: database, GDS, DEF, netlist, SPEF, the
derivative's constraints, one timing model per mode and corner, the abstract
and the scan description. ``make four-lane-check-views`` holds them to each
other and the abstract's pins to the derivative's final DEF.

Release 1.4: spare cells and the metal-only ECO
-----------------------------------------------

Release 1.4's derivative ``crux_ebc_4lane`` is release 1.3's with 672 spare
cells in 32 islands of 21 cells, 24 on a 30 um grid over the standard-cell
area and 8 closer to the core registers, the ring node, the intake and the
output assembler (``doc/specification.rst``, Release 1.4). Its outline and
pins are the ones above, and its pin order, port budgets, clocks and bump
pitch are release 1.3's. Each spare is named by island, kind and index
(``spare_r2c3_nand2_0``), its inputs sit on its island's tie cells and its
outputs are open. Gates and ties carry ``dont_touch`` in the database, so a
later ECO clears it on the spares that it takes. Figures come from run 23
(``runs/23_port_reset.rst``).

The ECO level ``crux_ebc_4lane_eco1`` is that base with ``STATUS.idle`` and
metal revision 0x02 made from 20 of the spares and new wires alone. Its cells,
their places, the pins, the outline, the clock tree and the layers M8, V8 and
M9 are the base's, so a parent swaps in new masks and new timing models, and
the abstract stays the base's (``make metal-eco-check-views`` holds its pins
to the base's final DEF). Figures come from run 23.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 base
     - Release 1.4 ECO
   * - ``ID``
     - ``0xEBC0_0401``
     - ``0xEBC0_0402``
   * - ``STATUS`` bit 9
     - 0
     - ``idle``
   * - spare cells (free)
     - 672
     - 652
   * - masks that differ from the base
     - (none)
     - M2 to M7 and V1 to V6
   * - ``clk`` insertion at the port registers, SS / FF
     - 293 / 177 ps
     - 293 / 177 ps
   * - port registers from their mean, SS / FF (clock report)
     - 8.6 / 5.5 ps
     - 8.6 / 5.5 ps
   * - functional peak power, drop VDD and VSS
     - 80.6 mW, 1.65% and 1.35%
     - 80.6 mW, 1.65% and 1.35%
   * - scan shift power, drop VDD and VSS
     - 48.4 mW, 0.98% and 0.67%
     - 48.4 mW, 0.98% and 0.67%

The ECO reroutes 55 nets on M2 and M3 only. The old wires of the source nets
that it extends also ran on M4 to M7, and they are removed where the new
route replaces them, which is why those masks and their vias differ as well.
M1 keeps its geometry. A later metal ECO on this base can start from the ECO
level's database, whose free spares stay on their ties.

The parent drains the block before a reset of the core domain alone or a
change of the quantizer's source: it writes ``CONTROL.hold`` at 1, reads
``STATUS`` until ``idle`` reads 1, and then resets the core or changes the
source. No coded block is cut off that way, and a block that the intake had
taken in part waits at the intake and completes once ``hold`` is cleared. The
block's ``clk`` must keep running throughout: ring accesses above 0x01 wait
for the core clock, and both feedthrough stages run on it. Software tells the
two layouts apart by the low byte of ``ID``.

What the block assumes of its neighbours
----------------------------------------

- Each input is driven by a cell no weaker than BUFx4 and each output sees at
  most 3 fF outside the block, within the budgets above.
- ``clk``, ``ring_clk`` and the scan clocks arrive at the block's pins as the
  models' arcs assume, and the neighbours' clocks are balanced to the block's
  port registers, as in Clocks and timing models.
- The quantizer and the packetizer keep the valid/ready rules of the
  interface document, and the register ring sends one frame at a time.
- In functional mode the tester pins are held: ``test_mode`` and ``scan_en``
  at 0, the scan clocks still. In shift the functional inputs are held.
- The SoC supplies the bumps above the block directly, as in Power.
