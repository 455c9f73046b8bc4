Run 9: the BYTES_OUT ECO
========================

Release 1.1 adds ``BYTES_OUT`` as a functional ECO on release 1.0's routed
database (``build/layout/12_final.odb``). The patched RTL synthesizes to
56,423 cells against release 1.0's 56,028, but synthesis draws much of the
lanes anew, so the ECO copies only the new registers' cones from it. The ECO
stages are ``eco/logic.tcl``, ``eco/route.tcl``, ``eco/repair.tcl`` and
``eco/final.tcl``, and this record follows the trials that shaped them.
Every trial ran at eight threads in the working build, and the sign-off of
the last one, with ``--record``, wrote the ECO level's rows of
``runs/signoff.csv`` (commit a4fd3c1).

Counter adder
-------------

The first routed ECO missed setup by 182 ps in ``func`` at SS, on every high
bit of the counter. Synthesis had built the 16-bit add as a ripple of ``FAx1``
cells, which met its own estimate, and with the cells spread over free sites
the carry took 45 to 60 ps a stage::

  eco before: func_slow  setup  -182.1 ps  hold    -1.5 ps
  u_registers.bytes_out[31]$_SDFF_PP0_/D  1376.86 1558.99 -182.13 (VIOLATED)
    u_registers.eco1_0769_/CON (FAx1_ASAP7_75t_R) ... u_registers.eco1_0851_/CON (FAx1_ASAP7_75t_R)

Setup repair on the routed database mended it by size and threshold voltage
alone: 28 cells of the adder, 10 upsized and 18 swapped to SLVT, gave +11.2 ps
at the flow's 10 ps margin, and +20.2 ps after the incremental route. No
buffer was needed and no cell of release 1.0 changed.

Scan links
----------

The first stitch rewired every link of group 3's chains from each flop's
output to the next flop's scan input, and so bypassed the delay cells that
release 1.0's hold repair had put on 195 links. Hold fell to -14.4 ps at FF in
both modes, and the repair put 1,276 buffers back. The stitch now changes only
the links that take new flops. A run of new flops goes behind the link's delay
cells, in front of the flop that they protect, and hold at FF stays at release
1.0's +16.7 ps on the flow's extraction.

A first clock step also let a ``BUFx16f`` hang on a net five levels up in
group 3's tree. The trials now measure, for each size and tap, how far group
3's own registers move at SS, and refuse a choice that moves them by more than
3 ps. The chosen branches move them by 2.3 to 2.7 ps.

Hold padding
------------

With no endpoint under the 15 ps margin, the hold repair still padded 1,635
endpoints that it judged narrow, with 801 buffers and 174 resized cells, most
on release 1.0's scan links. The repair stage now repairs hold only where some
scene is under the margin, so it adds nothing in this ECO.

Parasitics
----------

The first sign-off of the ECO database failed ``parasitics``: 190 nets, the
new clock nets among them, had partial parasitics. The database keeps release
1.0's names with escaped brackets (``stall_cycles\[0\]``), and the ECO had
created its cells with plain ones (``bytes_out[4]``), so the parasitics of
their pins did not reach the netlist's names. The ECO now escapes the brackets
of every new name, and ``parasitics`` passes.

Result
------

The ECO adds 307 cells (66 flops, one clock gate, four clock buffers, 166
copied cells and 70 of the read path), and removes and moves none of release
1.0's. Of release 1.0's nets, 491 are routed again. Two builds of the ECO from
the same inputs gave the same final DEF.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Release 1.0
     - ECO
   * - setup, ``func`` SS / FF
     - +68.6 / +342.1 ps
     - +20.2 / +342.0 ps
   * - setup, ``shift`` SS / FF
     - +312.3 / +752.3 ps
     - +287.7 / +745.4 ps
   * - hold, both modes, SS / FF
     - +39.1 / +16.7 ps
     - +39.1 / +16.7 ps
   * - new flops against group 3's mean (SS / FF)
     - (none)
     - within 4.8 / 6.5 ps
   * - chains
     - 352 and 353 flops
     - 352 and 353, group 3 360 and 361

Sign-off of the working build with ``--record``::

  func: SIGNOFF PASS crux_ebc_eco1-func: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  shift: SIGNOFF PASS crux_ebc_eco1-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  setup/func/SS 0.039558 ns, u_registers.length_seen[0]$_DFF_P_/QN to u_registers.bytes_out[31]$_SDFF_PP0_/D
  hold/func/FF 0.016441 ns, the same MRP byte-out link as in release 1.0
  frozen: ports, pins, pin_order, outline, clock_tree, placement, M8, V8, M9: 0 changes
  goals: cells_added 307 (at most 350), cells_removed 0, cells_moved 0, nets_rerouted 491 (at most 600)
  equiv: 6 of 6 against the patched synthesis; gatesim 24 of 24; drop VDD 1.231 %, VSS 1.473 % (func)

The counter's adder is now the block's worst setup path, at +39.6 ps against
release 1.0's +78.6 ps on the C/CT/byte-out loop, which keeps its slack. The
sign-off table of both levels is in ``runs/10_release.rst``.
