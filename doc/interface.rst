Crux-EBC interface
==================

Crux-EBC codes 32x32 code-blocks of quantized wavelet coefficients with the
JPEG 2000 block coder and returns one codeword segment for every coding pass.
This document gives everything that is seen at the ports and registers. It is
the reference for the testbench and for the integration of the block.

Ports
-----

Every port is synchronous to ``clk`` except the ring and scan ports. The pin
order on each edge is the order of this table, top to bottom on the west and
east edges, and bit 0 first from west to east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous at the port
   * - ``in_valid``, ``in_last``
     - in
     - 1
     - west
     - intake beat valid, last beat of a block
   * - ``in_band``
     - in
     - 2
     - west
     - subband of the block (0 LL, 1 HL, 2 LH, 3 HH), read on the first beat
   * - ``in_data``
     - in
     - 64
     - west
     - one stripe column, row 0 in bits 15:0
   * - ``in_ready``
     - out
     - 1
     - west
     - intake can take a beat
   * - ``ring_clk``
     - in
     - 1
     - west
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, active low, asynchronous at the port
   * - ``ring_in_valid``, ``ring_in_sof``
     - in
     - 1
     - west
     - ring beat valid, first beat of a frame
   * - ``ring_in_data``
     - in
     - 16
     - west
     - ring beat
   * - ``ring_out_valid``, ``ring_out_sof``
     - out
     - 1
     - west
     - ring beat valid, first beat of a frame
   * - ``ring_out_data``
     - out
     - 16
     - west
     - ring beat
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1
     - west
     - shift clocks of scan groups 0 to 3
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan enable, test mode (both 0 in functional use)
   * - ``scan_in``
     - in
     - 32
     - west
     - scan chain inputs, chain c in bit c
   * - ``out_valid``, ``out_last``
     - out
     - 1
     - east
     - codestream beat valid, last beat of a segment
   * - ``out_data``
     - out
     - 64
     - east
     - eight segment bytes, the first in bits 7:0
   * - ``out_lane``
     - out
     - 2
     - east
     - lane that coded the beat
   * - ``out_plane``
     - out
     - 4
     - east
     - bit-plane of the segment, 14 is the most significant
   * - ``out_pass``
     - out
     - 2
     - east
     - 0 SPP, 1 MRP, 2 CUP, 3 all-zero block
   * - ``out_length``
     - out
     - 16
     - east
     - segment length in bytes, on the last beat, 0 on other beats
   * - ``out_ready``
     - in
     - 1
     - east
     - the packetizer takes the beat
   * - ``scan_out``
     - out
     - 32
     - east
     - scan chain outputs, chain c in bit c
   * - ``ft_in``
     - in
     - 265
     - north
     - video bus from the ingest block
   * - ``ft_out``
     - out
     - 265
     - south
     - video bus to the wavelet engine, two ``clk`` cycles after ``ft_in``

Both valid/ready ports follow the usual rule: a beat moves in a cycle in which
valid and ready are both 1, and a source that raises valid keeps the beat and
valid unchanged until it moves. The block may lower ``in_ready`` at any time.

Intake
------

A code-block is 256 beats. Beat ``32*s + c`` carries column ``c`` of stripe
``s``, that is rows ``4*s`` to ``4*s+3`` of column ``c``, with row ``4*s`` in
bits 15:0 and row ``4*s+3`` in bits 63:48. Each coefficient is 16 bits of sign
and magnitude: bit 15 is the sign (1 negative) and bits 14:0 the magnitude.
``in_band`` is read on the first beat of a block and ignored on the others.

Blocks are framed by count. ``in_last`` must be 1 on beat 255 and 0 on every
other beat. A mismatch sets the sticky ``frame_error`` flag in ``STATUS`` and
changes nothing else: the block still ends after its 256th beat.

Block ``n`` after reset goes to lane ``n mod LANES``. Each lane has two
buffer banks, so a lane can hold the block it codes and one more. A bank is
taken when the first beat of a block for that lane is taken, and it is free
again when the lane has finished its last sweep of that block.

``in_ready`` comes straight from a register and is decided one cycle ahead.
It is 0 in these cases:

- during a core reset, as given under Resets,
- from the second ``clk`` cycle after a write sets ``CONTROL.hold`` until the
  second cycle after a write clears it, also in the middle of a block,
- before the first beat of a block whose lane has no free bank.

Because the intake cannot yet know whether the beat in the current cycle is
taken, ``in_ready`` can also drop to 0 for single cycles while the last beat
of a block is awaited and the next lane has no free bank. Within a block, and
at the start of a block whose lane has a free bank, the intake takes one beat
per cycle.

Codestream
----------

Every block gives one codeword segment for each coding pass. A block whose
largest magnitude has its top bit in plane ``P`` has ``N = P + 1`` coded
planes: plane ``P`` has a cleanup pass only, and each plane below it has a
significance propagation pass (SPP), a magnitude refinement pass (MRP) and a
cleanup pass (CUP). The block therefore gives ``N`` CUP segments and ``N - 1``
SPP and MRP segments, each tagged with its plane and pass. The coding rules
are those of the specification, section Coding.

A segment of ``L`` bytes leaves as ``max(1, ceil(L/8))`` beats. Byte ``k``
of the segment is in bits ``8*(k mod 8)+7`` to ``8*(k mod 8)`` of beat
``floor(k/8)``. Unused bytes of the last beat are 0. ``out_length`` is ``L``
on the last beat and 0 on every other beat. An empty segment (``L = 0``, for
example a raw pass with no bits) still leaves as one beat with ``out_last``
at 1 and ``out_length`` at 0.

A block whose coefficients are all zero has no coded plane. It gives exactly
one beat with ``out_pass`` at 3, ``out_plane`` at 0, ``out_length`` at 0,
``out_last`` at 1 and ``out_data`` at 0, so that the packetizer sees every
block.

Order of beats
~~~~~~~~~~~~~~

Beats of up to ``3 * LANES`` segment streams share the port. The order
rules are:

- The beats of one segment leave in order.
- Within one lane and pass, segments leave in coding order, plane ``P``
  first, and never interleave.
- Within one lane, every beat of block ``n`` leaves before any beat of block
  ``n + LANES``. The packetizer can therefore map beats to blocks from
  ``out_lane`` alone.
- Between the three passes of one lane, and between lanes, the order is free.
  Beats of different passes and lanes can interleave beat by beat.

When several streams have a beat ready, the port serves them round-robin, one
beat per cycle, so no stream waits for more than ``3 * LANES - 1`` other beats.
This is a property of the implementation and the packetizer must not rely on
any particular interleaving.

Register ring
-------------

The ring carries frames of three 16-bit beats. ``ring_in_sof`` is 1 on the
first beat. Beats of a frame can be separated by idle cycles. A beat with
``ring_in_sof`` at 1 always starts a new frame, and a frame that was cut short
by it is dropped. Beats with ``ring_in_sof`` at 0 outside a frame are ignored.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:12
     - hop count
   * - 0
     - 11
     - write (1) or read (0)
   * - 0
     - 10
     - done, set by the node that performed the access
   * - 0
     - 9
     - error, set with done when the access was refused
   * - 0
     - 8
     - reserved, 0
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - data bits 31:16
   * - 2
     - 15:0
     - data bits 15:0

A node forwards a frame only after it has received all three beats, and then
sends the three beats on consecutive ``ring_clk`` cycles.

- A frame with done at 1 is forwarded unchanged.
- A frame with done at 0 and a hop count above 0 is forwarded with the hop
  count decremented.
- A frame with done at 0 and a hop count of 0 is for this node. The node
  performs the access and forwards the frame with done at 1. A read returns
  the register in the data beats. A write forwards the written data. A refused
  access sets error and leaves the data beats as received.

The ring carries one frame at a time: the controller sends the next frame only
after the previous one has come back. The node holds a frame from the cycle
after its last beat arrives until it has sent the frame's last beat, and
ignores every beat that arrives meanwhile, so a frame sent into a busy node is
dropped.

``ID`` and ``RING_STATUS`` are answered by the node itself. Every other
address is passed to the core registers through a handshake across the two
clock domains. When the last beat of a frame is on ``ring_in`` in cycle
``c``, the first beat of the forwarded frame is on ``ring_out`` in these
cycles (with ``clk`` at 850 MHz and ``ring_clk`` at 100 MHz):

.. list-table::
   :header-rows: 1

   * - Frame
     - First beat out
   * - passed on, done, for ``ID`` or ``RING_STATUS``, or refused because the
       node sees the core in reset
     - ``c + 3``
   * - core register
     - ``c + 7`` or ``c + 8``, depending on how the synchronizers resolve
   * - core register, when a core reset comes while it waits
     - ``c + 4`` to ``c + 8``

Registers
~~~~~~~~~

Registers are 32 bits wide and addressed by word. Access to an address not
listed, and a write to a read-only register, is refused with the error flag
and changes nothing. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - ring
     - ``0xEBC0_0nrr``
     - block identity: ``n`` is ``LANES`` and ``rr`` the metal revision, 0x01
       in every level except ``crux_ebc_4lane_eco1``, which reads 0x02
       (``0xEBC0_0402``)
   * - 0x01
     - ``RING_STATUS``
     - R
     - ring
     - 1 while the core is seen in reset
     - bit 0: core in reset, as seen by the node
   * - 0x10
     - ``CONTROL``
     - RW
     - core
     - 0
     - bit 0 ``hold``: 1 holds ``in_ready`` at 0. Bit 1 ``clear``: writing 1
       clears ``STATUS.frame_error`` and the counters, and reads 0. The same
       write sets ``hold`` from bit 0.
   * - 0x11
     - ``STATUS``
     - R
     - core
     - 0
     - bit ``l`` for ``l`` below ``LANES``: lane ``l`` holds a block whose
       last segment word has not yet left the lane: 1 from cycle t + 6, where
       the edge that ends cycle t takes the block's last beat, and 0 from
       cycle u + 2, where the edge that ends cycle u pushes its last segment
       word into the output queue, unless the lane holds another block. A
       block still being taken does not count. Bit 8: ``frame_error``,
       sticky. Bit 9: ``idle``, added by the metal-only ECO of the four-lane
       derivative (reads 0 in every other level), reset value 1
   * - 0x12
     - ``BLOCKS_IN``
     - R
     - core
     - 0
     - blocks whose last intake beat was taken, modulo 2^32
   * - 0x13
     - ``BLOCKS_OUT``
     - R
     - core
     - 0
     - blocks whose last segment word has left their lane, modulo 2^32
   * - 0x14
     - ``STALL_CYCLES``
     - R
     - core
     - 0
     - cycles with ``out_valid`` at 1 and ``out_ready`` at 0, modulo 2^32
   * - 0x15
     - ``SCRATCH``
     - RW
     - core
     - 0
     - free for software
   * - 0x16
     - ``BYTES_OUT``
     - R
     - core
     - 0
     - added in release 1.1: sum of the lengths of the segments whose last
       word has left their lane, modulo 2^32

A read of a core register returns its value in the core cycle in which the
request reaches the core. A write takes effect in that cycle.

The counters and ``STATUS`` follow the ports a few ``clk`` cycles late. A
block is in ``BLOCKS_IN`` after the third ``clk`` edge that follows the
taking of its last beat, and a wrong ``in_last`` sets ``frame_error`` after
the third edge that follows the taking of that beat. A cycle s with
``out_valid`` at 1 and ``out_ready`` at 0 is in ``STALL_CYCLES`` from cycle
s + 3 on. ``BLOCKS_OUT`` and the lane busy bits can run
ahead of the codestream port by the two beats of the output queue, so once
the port has been idle for four ``clk`` cycles, ``BLOCKS_OUT`` equals the
number of blocks whose last beat has left the port.

``BYTES_OUT`` counts a segment where ``BLOCKS_OUT`` counts its block, when its
last word leaves its lane for the output queue, and adds the length that the
segment's last beat carries on ``out_length``. The zero-length beat of an
all-zero block or an empty pass adds 0. Say a last word leaves its lane at the
edge that ends cycle t. The segment is in ``BYTES_OUT`` after the second
``clk`` edge that follows, from cycle t + 3 on, so a read that reaches the
core in cycle n returns exactly the segments with t at most n - 3 (K = 3).
``BLOCKS_OUT`` takes a block at the same edges as its last segment, so a block
is in ``BLOCKS_OUT`` in exactly the cycles in which its last segment is in
``BYTES_OUT``.

The output queue's head drives the port, and a word pushed into an empty
queue at the edge that ends cycle t is offered from cycle t + 1. So a read
that reaches the core two or more cycles after the last beat taken at the
port, with none offered since, returns the sum of ``out_length`` over the last
beats taken at the port. Rate control reads the count once a frame. At the
port's peak of one 8-byte beat per cycle it wraps after about 0.63 s, so such
software sees at most one wrap between two reads.

``STATUS.idle`` tells a parent that every block taken in full has left the
codestream port. Say the last beat of a block is taken at the intake at the
edge that ends cycle ``t``, and the last beat of its last segment leaves the
codestream port at the edge that ends cycle ``u``. That block holds ``idle``
at 0 in cycles ``t + 1`` to ``u``, and a read that reaches the core in cycle
``n`` returns ``idle`` 1 exactly when no block holds it at 0 in cycle ``n``.
So a read in the cycle right after a last beat is taken returns 0, and a read
in the cycle after the last beat of the last block leaves the port returns 1.
A block whose last beat has not been taken does not hold ``idle`` at 0: the
intake keeps the rest of such a block while ``CONTROL.hold`` is 1, and
``idle`` can still reach 1. A core reset drops every block, so ``idle`` reads
1 after it.

Inside the block, ``idle`` is the NOR of the intake's hand-off to the lanes
(from the edge that takes a last beat until the lane has the block), the lane
busy bits (one cycle ahead of ``STATUS`` bits 0 to 3) and the output queue (as
``out_valid`` shows it). It has no register of its own.

Before a reset of the core domain alone, or before the quantizer's source
changes, a parent drains the block:

#. Write ``CONTROL.hold`` at 1. From the second cycle after the write,
   ``in_ready`` stays 0.
#. Read ``STATUS`` until ``idle`` reads 1. From that read on, while ``hold``
   stays 1, no beat leaves the codestream port, and a block that the intake
   had taken in part waits there.
#. Reset the core domain, or change the source. Without a reset, writing
   ``hold`` at 0 lets the waiting block complete and coding resume.

``idle`` gives no permission to stop ``clk``. Ring accesses to addresses
above 0x01 wait for the core clock, and a frame that waits for it holds up
every node on the ring. Both feedthrough stages run on ``clk`` as well.

An event that reaches a counter in the cycle of a ``CONTROL.clear`` write is
not counted, and a frame error that reaches the flag in that cycle leaves
``frame_error`` at 0. For ``BYTES_OUT``, take the clearing write in cycle w
and a segment whose last word leaves its lane at the edge that ends cycle
t. A segment with t = w - 2 reaches the counter in cycle w and is lost. One
with t = w - 1 or t = w is counted after the clear. Earlier ones were counted
before it and are cleared with the rest.

Resets
------

Both resets are active low and asynchronous at the port, and each is
synchronized into its own clock. The synchronized reset follows its input two
edges of its clock later, or three when the synchronizer resolves late. A
reset input must stay low for at least two cycles of its clock, because a
shorter pulse can be missed.

Core reset alone (``rst_n`` low, ``ring_rst_n`` high):

- ``in_ready`` and ``out_valid`` are 0 after the third ``clk`` edge that
  follows the fall of ``rst_n`` (the fourth when the synchronizer resolves
  late), so no transfer happens while the units are in reset. ``in_ready``
  stays 0 up to the fourth edge that follows the rise of ``rst_n`` (the
  fifth when the synchronizer resolves late).
- Every block that was taken, coded or sent is dropped. A block taken in
  part is dropped too, and the first beat taken after reset is beat 0 of a
  block. After reset the next block goes to lane 0 and the first beat that
  leaves is its first beat.
- Core registers return to their reset values, so ``BYTES_OUT`` reads 0 and
  counts only segments that leave a lane after the reset.
- The ring keeps working, and ``ID`` and ``RING_STATUS`` answer as usual.
  While the node sees the core in reset (``RING_STATUS`` bit 0 at 1), it
  answers every core-register frame with done and error, leaves its data
  beats as received and does not perform it. With ``clk`` at 850 MHz the
  node sees the core in reset after the fourth ``ring_clk`` edge that follows
  the fall of ``rst_n`` at the latest. It sees it out of reset, at the
  latest, after the fourth ``ring_clk`` edge that follows the rise of ``rst_n`` or after the
  eighth edge that follows its fall, whichever is later.
- A core-register frame whose last beat is sampled at or after the edge from
  which the node sees the core out of reset is performed normally. An earlier
  one can still be refused.
- An access in flight when the core reset comes is answered with error, or
  without error when the node had already seen it performed. Either way the
  reset clears its effect, and it is never performed after the reset.

Ring reset alone (``ring_rst_n`` low, ``rst_n`` high):

- ``ring_out_valid``, ``ring_out_sof`` and ``ring_out_data`` are 0 after the
  third ``ring_clk`` edge that follows the fall of ``ring_rst_n``. A frame
  that the node held is dropped. A frame that it was sending is cut short,
  and the next node drops it when the next frame starts.
- The node ignores beats sampled at the first ``ring_clk`` edge after
  ``ring_rst_n`` rises and takes every beat from the third edge on. A beat at
  the second edge is taken, unless the synchronizer resolves late.
- Coding goes on and core registers keep their values. ``BYTES_OUT`` goes on
  counting. A core-register write
  whose request reached the core before the ring reset did is performed
  once. Any other cut-off write is never performed. Its frame is dropped in
  both cases, so software reads the register back to find out.

After either reset ends, the first transfer on each port is taken normally.
``ft_out`` carries no reset and follows ``ft_in`` in functional mode, also
during reset.

Throughput
----------

A lane codes a 12-plane block of the natural-image workload in at most 6,500
cycles, so four lanes take 0.63 samples per cycle. The specification gives
the workload and the way the testbench measures it.

Scan
----

In test mode (``test_mode`` at 1) each scan group runs on its own shift clock,
``scan_clk0`` to ``scan_clk3``, and the ring node is in group 0. With
``scan_en`` at 1 the 32 chains shift one bit per rising edge of their group's
clock. Chains 8g to 8g+7 belong to group g. The tester drives the four clocks
at 200 MHz with rising edges at 0, 1.25, 2.5 and 3.75 ns of each 5 ns period.
A chain's output bit can change on its group's rising edge only.
