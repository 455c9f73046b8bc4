Crux-EBC specification
======================

Crux-EBC is the tier-1 entropy coder of one 2160p30 4:2:0 channel of a
broadcast video-over-IP encoder. It takes quantized wavelet coefficients one
stripe column at a time, codes each 32x32 code-block with the EBCOT bit-plane
coder and the MQ arithmetic coder, and sends the codeword segments to the
packetizer. The SoC carries four copies. The block is one flat level,
``crux_ebc``, in ASAP7, with a core clock of 850 MHz (1.176 ns) at SS, 0.63 V
and 100 C.

The ports, the codestream format, the registers and the reset behaviour are in
the interface document. This document gives the coding rules, the units and
the way they work together, the clocks, the scan structure, the floorplan and
the power plan.

Coding
------

The coding is that of ISO/IEC 15444-1 (JPEG 2000 Part 1), Annex C (arithmetic
entropy coding) and Annex D (coefficient bit modelling), with these code-block
style options fixed:

- vertically causal context formation (D.7),
- selective arithmetic coding bypass (D.6),
- reset of context probabilities on each coding pass boundary (D.4),
- termination on each coding pass (D.4).

Segmentation symbols and predictable termination are not used.

Planes and passes
~~~~~~~~~~~~~~~~~

A coefficient has a sign bit and a 15-bit magnitude, so bit-planes run from 14
down to 0. Let ``P`` be the highest plane in which any magnitude of the block
has a 1. The block has ``N = P + 1`` coded planes and ``14 - P`` leading
all-zero planes, which are not coded. An all-zero block has no coded plane.

Passes are coded in the order of the standard: the cleanup pass (CUP) of plane
``P``, then for each plane ``p`` from ``P - 1`` down to 0 the significance
propagation pass (SPP), the magnitude refinement pass (MRP) and the CUP.
Every pass is terminated and gives its own codeword segment. With bypass, the
SPP and MRP of planes ``p <= P - 4`` (the fifth coded plane and below) are
raw-coded. Every other pass, and every CUP, is MQ-coded.

Within a pass, the block is scanned stripe by stripe (stripes of four rows, top
first), within a stripe column by column (left first), and within a column row
by row (top first).

Contexts
~~~~~~~~

Context labels follow the standard and are numbered as in this table.

.. list-table::
   :header-rows: 1

   * - Labels
     - Use
     - Initial state
   * - 0 to 8
     - zero coding, Table D.1, by subband
     - label 0 state 4, others 0
   * - 9 to 13
     - sign coding, Table D.3, with its XOR bit
     - 0
   * - 14 to 16
     - magnitude refinement, Table D.4
     - 0
   * - 17
     - run length
     - 3
   * - 18
     - uniform
     - 46

Each pass has its own coder, and the coder's states are set to the initial
states at the start of every pass. The SPP coder uses labels 0 to 13, the MRP
coder 14 to 16 and the CUP coder 0 to 13, 17 and 18. The subband of the block
(``in_band``) selects the zero-coding table: LL and LH use Table D.1 as written,
HL swaps the horizontal and vertical sums, and HH uses the diagonal form.

A neighbour outside the code-block is insignificant. With the vertically causal
option, the three neighbours in the first row of the next stripe are taken as
insignificant when a sample in the last row of a stripe is coded, in zero,
sign and refinement contexts alike.

Significance follows the serial order of the passes. For a sample coded in the
SPP of plane ``p``, a neighbour is significant if it became significant in an
earlier plane, or earlier in this SPP in scan order. For the MRP of plane
``p`` a neighbour is significant if it became significant in an earlier plane
or anywhere in this SPP. For the CUP a neighbour is significant if it became
significant in an earlier plane, anywhere in this SPP, or earlier in this CUP
in scan order. In particular, significance gained in the CUP of plane ``p`` is
never seen by the SPP or MRP of plane ``p``.

Run-length coding in the CUP applies to a column whose four samples are all
insignificant, were not coded in this plane's SPP, and have zero-coding context
0. One run-length decision (label 17) tells whether any of the four has a 1 in
this plane. If one has, two uniform decisions (label 18) give its row, most
significant bit first, then its sign is coded, and the rows below it are coded
normally. A CUP column can therefore give ten decisions: run length, two
uniform, a sign, then significance and sign for three rows. An SPP column can
give eight and an MRP column four.

MQ coder and termination
~~~~~~~~~~~~~~~~~~~~~~~~

The MQ coder is the encoder of Annex C (INITENC, ENCODE with CODEMPS and
CODELPS, RENORME, BYTEOUT), with the probability estimation table of Table C.2.
At the start of a pass the coder runs INITENC with an empty buffer, so the byte
before the segment counts as 0 and is never sent. At the end of the pass it
runs FLUSH (C.2.9): SETBITS, two shifts each followed by BYTEOUT, and the final
byte is dropped if it is 0xFF. The segment is every byte written from the first
byte after the start up to this point.

Raw coding
~~~~~~~~~~

A raw pass codes the same decisions as the arithmetic pass would, in the same
order: the significance bit of each sample that the pass visits and, when it
becomes significant, its sign bit (1 for negative) in the SPP, and the
refinement bit in the MRP. Bits are packed into bytes, the first bit in the
most significant position. After a byte of 0xFF, the next byte carries only
seven bits and its most significant bit is 0. At the end of the pass a partly
filled byte is completed with 0 bits and sent, and then a final byte of 0xFF,
if there is one, is dropped. A raw pass with no decisions gives an empty
segment.

Units
-----

A code-block enters on the west edge, is written into one lane's buffer, is
coded by that lane and leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock group
   * - intake
     - ``ebc_intake``
     - 1
     - 2
   * - lane (buffers, plane state, context formation, three pass engines)
     - ``ebc_lane``
     - ``LANES``
     - lane ``l`` in group ``l``
   * - output assembler
     - ``ebc_output``
     - 1
     - 1
   * - register ring node and core registers
     - ``ebc_ring_node``, ``ebc_registers``
     - 1
     - 0
   * - feedthrough
     - ``ebc_feedthrough``
     - 1
     - split to balance the groups

Intake
~~~~~~

The intake registers the port, counts beats, ORs the magnitudes of the block to
find ``P``, and writes each beat into the free bank of the lane that the
round-robin order names, one word per cycle at address ``32*s + c``. After the
last beat it sends the lane a block descriptor: the bank, the number of coded
planes ``N`` (0 to 15) and the subband. The write bus and the descriptor are
registered in the intake and again at the lane, because the bus crosses the
centre of the floorplan. The intake keeps two bank flags for each lane. It sets
one when it starts a block for that lane and the lane clears it with
``bank_release`` when it has finished with the bank. ``in_ready`` is a register
and is computed a cycle ahead from these flags, ``CONTROL.hold`` and reset.

Lane
~~~~

A lane holds two ``fakeram_256x64`` lane buffers, used ping-pong, and one
``fakeregfile_128x64`` plane-state file. It codes one block at a time, in the
order its descriptors arrive. It starts a block only after every segment of
the previous block has left the lane, which gives the block order of the
interface. An all-zero block skips the sweep and gives its one marker beat
through the CUP engine.

Context formation
~~~~~~~~~~~~~~~~~

The context formation sweeps the block once for every coded plane, one stripe
column per cycle and all three passes in the same sweep. The SPP works on
column ``j`` and the MRP and CUP on column ``j - 1``, because they need the SPP
outcome of their right neighbour. Stripes follow one another without a gap:
while the SPP is on column 0 of stripe ``s + 1``, the MRP and CUP finish column
31 of stripe ``s``.

Within one cycle the four rows of the SPP column resolve significance from top
to bottom, because a sample can become significant from the one above it in the
same cycle. The next column needs the result as its left neighbour. The CUP
column step works the same way. Context labels and the record assembly are
registered after the column step.

The plane state holds, for each sample, its significance and whether it has
been refined, 8 bits for each stripe column. Signs come from the lane-buffer
word, because the right neighbour's word is already registered when the labels
need it. A word of the plane-state file holds two stripe columns. The file output is registered, so data for an address
presented in cycle ``c`` is used in cycle ``c + 2``. The address for column
``j + 1`` is therefore presented while the SPP is on column ``j - 2``, and the
address and the output register stall with the sweep. The state of a column is
written about five columns behind the sweep, so reads and writes never meet on
one word, also across stripe and plane wraps. In the first coded plane the read
data is ignored and taken as zero, so the file needs no clearing between
blocks.

The context formation is a six-stage pipeline that moves one stripe column per
cycle and stops as a whole when one of the three record queues is full. Its
registers sit behind one clock gate that opens when the pipeline advances.

1. Issue. Column ``j`` is presented to the lane buffer and, for odd ``j``,
   plane-state word ``(j + 1) / 2``, which holds columns ``j + 1`` and
   ``j + 2``.
2. Both macro outputs are registered.
3. Column step. The SPP of column ``j`` is resolved from the top row down from
   the left column after its SPP, the earlier-plane significance of column
   ``j + 1`` and the stripe above. The CUP result of column ``j - 1`` needs no
   neighbour: a sample becomes significant there when it was not significant,
   was not visited by the SPP and has its bit set, so it is formed on the way
   into the next register together with the flag that marks a CUP gain.
4. Labels. The SPP labels of column ``j`` and the MRP and CUP labels of column
   ``j - 1`` are formed from registered states only. Rows above a sample are
   taken after their pass and rows below before it.
5. Packing. Each pass's decisions are placed from slot 0 in coding order.
6. The record registers hold the three records for the engines.

The state of column ``j - 5`` is written back while the issue stage is on
column ``j``, so reads and writes stay at least three words apart, also across
stripe and plane changes.

The bottom row of the stripe above is kept in a 32-entry register line.
Significance gained in this plane's CUP is carried as a separate flag in the
left-column registers and in that line, and is masked out of the SPP and MRP
neighbour terms (significance and sign).

Column records
~~~~~~~~~~~~~~

For every column of every stripe of a plane, each pass that exists in that
plane gets one column record. A record lists the pass's decisions for the
column in coding order, packed from slot 0, with their count. The first coded
plane has CUP records only. A record has these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``count``
     - 4
     - number of decisions, 0 to ``SLOTS``
   * - ``context``
     - 5 per slot
     - context label, 0 to 18; not used in a raw pass
   * - ``decision``
     - 1 per slot
     - the bit to code; for a sign, the sign XOR the XOR bit of Table D.3,
       and in a raw pass the sign itself
   * - ``raw``
     - 1
     - the pass is raw-coded
   * - ``last``
     - 1
     - last record of the pass: the engine terminates the segment after it
   * - ``plane``
     - 4
     - bit-plane
   * - ``empty_block``
     - 1
     - CUP only: the block is all zero; with ``count`` 0 and ``last`` 1, the
       engine sends the marker beat of the interface

``SLOTS`` is 8 for the SPP, 4 for the MRP and 10 for the CUP. Each pass has a
four-entry record queue at the input of its engine. The sweep stalls only when
one of the three queues is full.

Pass engine
~~~~~~~~~~~

Each lane has three pass engines, one for each pass. An engine takes column
records from its queue and codes them.

- A serializer turns an arithmetic record into decisions, one per cycle. An
  empty record takes no coding cycle.
- The MQ coder codes one decision per cycle. It holds its own context states in
  flip-flops (14 for the SPP, 3 for the MRP, 16 for the CUP), sets them to the
  initial states at the start of each pass and terminates each pass.
- The raw packer takes a whole raw record in one cycle, up to eight bits, and
  stuffs a 0 bit after each 0xFF byte.
- Bytes are packed into 64-bit segment words, the first byte in bits 7:0, and
  each word goes into a two-entry segment queue, which is the engine's output.
  A segment word carries ``last``, the segment length on the last word, the
  plane and the pass.

Three loops must close in one cycle and cannot be pipelined away.

1. MQ context loop. The engine reads the context state, looks up Qe, updates A
   and writes the new state back in one cycle, so back-to-back decisions in one
   context see the new state. The Qe table also stores the shift count of each
   state.
2. Column step. The four rows of a column resolve significance from top to
   bottom in one cycle.
3. C register and byte-out. One decision can shift C by up to 15 bits, and a
   stuffed bit after 0xFF changes CT, so C, CT and the byte-out state form a
   loop. A decision gives at most two byte-outs: a byte after 0xFF is at most
   0x8F, so two stuffed byte-outs never follow each other, and the second
   byte-out of a 15-bit shift comes at shift 8 or 9 at the latest. Carry
   resolution and the 64-bit packing follow the loop.

Output assembler
~~~~~~~~~~~~~~~~

The output assembler takes one beat per cycle from the ``3 * LANES`` segment
queues, round-robin over the queues that have a word, and tags it with lane,
plane and pass. Its output is a two-entry queue at the port, so ``out_ready``
only reaches local state and the beat fields are registers.

Register ring node
~~~~~~~~~~~~~~~~~~

The node runs on ``ring_clk``. Core registers are reached through a four-phase
request and acknowledge handshake with two-flop synchronizers in each
direction. The request holds write, address and data stable, and the
acknowledge holds the read data stable. Each domain's in-reset state crosses
to the other as a synchronized level. Both ends of the handshake stay in reset
until both sides have seen the reset, so a transfer that a reset cut off is
never completed afterwards. While the node sees the core in reset it answers
core-register frames with the error flag.

Feedthrough
~~~~~~~~~~~

The ingest block's 265-bit bus passes through exactly two flop stages, with no
reset and no enable. The first stage sits under the north pins and the second
above the south pins. The bits are split among the four scan groups to even out
their flop counts.

Throughput
----------

A plane takes 256 sweep cycles plus a pipeline fill and the pass terminations,
about 25 cycles. A block with 12 coded planes therefore needs about 3,400
cycles when no queue fills, against the 6,500 allowed. The remaining cycles
cover stalls of the MQ-coded passes in the top four planes, where one engine
codes one decision per cycle and a CUP column can give up to ten decisions.
Each lane must code 1,024 samples per 6,500 cycles, 157.5 samples per 1,000
cycles, so four lanes would take 0.63 samples per cycle and the three lanes of
this block take 0.47. The bench measures 5,025 cycles for the slowest block of
the workload and 650 samples per 1,000 cycles for the array, 217 for each lane.

The natural-image workload is a set of generated code-blocks whose coefficients
follow a Laplacian distribution for each subband, with the largest magnitude in
plane 11, so that exactly 12 planes are coded. The testbench prints
``FIGURE block_cycles`` (the most cycles any lane takes for one block, measured
between the last beats of consecutive blocks of that lane while the lane never
waits for input or output), ``FIGURE samples_per_kcycle`` (samples coded by
the array per 1,000 cycles in steady state, counted from when every lane has
started its first block) and ``FIGURE lanes``.

Size
----

The lane count is the parameter ``LANES``. We set it to whichever of 3 and 4
gives the synthesized cell count nearest the 50,000-cell estimate. The first
synthesis, with four lanes, gave 63,317 cells, so the block has three lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, four lanes (first synthesis)
     - Cells, three lanes (release)
     - Flops, three lanes
   * - lane (each)
     - 14,887
     - 17,434 to 17,522
     - 3,358
   * - feedthrough
     - 1,060
     - 1,060
     - 530
   * - output assembler
     - 1,048
     - 924
     - 186
   * - intake
     - 569
     - 554
     - 200
   * - core registers
     - 554
     - 553
     - 139
   * - ring node
     - 481
     - 482
     - 134
   * - top (resets)
     - 57
     - 57
     - 8
   * - total
     - 63,317
     - 56,028
     - 11,271

The lanes grew between the two syntheses because the pass engine gained its
state read stage. The three-lane count is from the synthesis of the release
run (``runs/08_release.rst``) with registers kept, and SLVT cells are 2.6% of
it. In run 23 the final netlist holds 64,029 cells after the clock tree, the
repairs and the hold ECO, fillers and taps aside.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Drives
   * - ``clk``
     - 1.176 ns
     - func
     - everything except the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - func
     - ring node
   * - ``scan_clk0`` to ``scan_clk3``
     - 5 ns, rising edges at 0, 1.25, 2.5 and 3.75 ns
     - shift
     - scan groups 0 to 3

A clock mux at the root of group ``g`` selects ``clk`` when ``test_mode`` is 0
and ``scan_clkg`` when it is 1. The ring node has its own mux, which selects
``scan_clk0`` in test mode, so its flops belong to group 0. The muxes are kit
cells behind ``ebc_clock_mux``, so that their pins keep their names for the
constraints and the clock tree. Clock gates are the kit's ICG behind
``ebc_clock_gate``. They sit below the muxes, their test enable is ``scan_en``,
and each ORs its domain's synchronized reset into its enable, because a
synchronous reset must reach registers whose gate is closed.

Each reset goes through a two-flop synchronizer into its own domain, and every
flop uses it synchronously, because the kit's scan flops have no asynchronous
reset. The core reset is then registered once more in each group, so all
groups leave reset on the same edge. The two port registers, ``in_ready`` in
the intake and ``out_valid`` in the output assembler, take the synchronized
reset directly, so they are 0 one edge before their units enter reset and no
handshake completes while those units are in reset.

In functional mode the four branches are one clock, balanced to a skew target
of 80 ps. The registers on port paths are kept within 30 ps of their mean
arrival at every corner. Sign-off allows 5% of the period, 58.8 ps, and the
80 ps target alone would not keep the intake registers inside it.

Crossings between ``clk`` and ``ring_clk`` are bounded by
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``. The only clock groups are the logically exclusive
ones behind the muxes, in the layout flow's constraints.

Scan
----

The block has full scan. The layout flow swaps the flops for scan flops after
the floorplan and stitches them by location after a first global placement,
into 32 chains in four groups of eight. A flop's group is the group clock that
the RTL gives it, and stitching never moves a flop to another group.

With three lanes, group ``l`` holds lane ``l`` without its MRP engine, group 3
holds the three MRP engines, the intake, the output assembler and the core
registers, and group 0 also holds the ring node. The feedthrough's bits even
out the rest: none in group 0, 67 in group 2, 67 in group 1 and 131 in group 3.
The groups then hold 2,816 to 2,821 flops and every chain is 352 or 353 flops
long.

A link from a group to an earlier one in phase shifts correctly, because the
receiving flop samples before the sending one changes. A link to a later group
would pass a bit through two flops in one shift cycle, and static timing would
not see it, so chains stay inside their group. The quarter-period offsets give
paths between groups at least 1.25 ns of hold margin in shift, so the hold work
is inside each group, where a hop from one scan flop to the next is about
40 ps at FF.

Floorplan
---------

The outline is a rectangle with width to height of 1.6:1 sized for 52%
starting utilization, counted as the standard-cell area of the synthesized
netlist plus the macro area, over the core area. In run 23, 7,772 um2 of
cells and 5,056 um2 of macros give a core of 198.666 x 124.200 um (24,674 um2)
and a die of 200.826 x 126.360 um (25,376 um2).

Each lane owns one quadrant: lane 0 north-west, lane 1 north-east and lane 2
south-west. Its two SRAMs and its plane-state file sit flush with the north
edge (lanes 0 and 1) or the south edge (lane 2) at the outer end, mirrored so
that their M4 pins face the lane's context formation. Macros are never rotated,
because their pins need horizontal access on M4. At least 5 um stays clear in
front of every macro pin edge, for pin access and for the hold buffers of the
SRAM inputs, so a lane's row of three macros is about 57 um long and the
macro-free centre band is 85 um wide. The south-east quadrant holds no macros.

Pins follow the interface's order: intake, ring and scan inputs on the west
edge, codestream and scan outputs on the east edge, ``ft_in`` on the north and
``ft_out`` on the south, with ``ft_in[i]`` and ``ft_out[i]`` at one x. Signals
use M1 to M7, and M8 and M9 carry power only.

Power
-----

VDD and VSS come from bumps on a 50 um pitch over the whole outline,
alternating in a checkerboard and centred on the outline. Each bump lands on M9
under a pad about 20 um across, and its feed points are the M9 straps under the
pad. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps shared with
signals, and wide M8 and M9 straps that carry only power. Each macro gets M5
and M6 straps over its M4 supply pins.

The limit is 3% static drop per rail at 1.25 times the power of each workload.
Static drop is linear in current, so this equals 2.4% at the workload's own
power, which is the bar that sign-off applies. We split the 2.4% as 1.0% from
the bumps to M7, 1.0% from M7 to the rails and 0.4% of margin. The two
workloads are the functional peak (every lane coding dense planes at 850 MHz,
bench run ``dense``) and scan shift at 200 MHz with random fill (bench run
``shift``). Each 256x64 SRAM counts 2.0 mW and each 128x64 file 1.5 mW in both.
These SRAM figures are estimates, and so is every drop that rests on them.

Release 1.1: byte counter by ECO
--------------------------------

Release 1.1 adds the read-only core register ``BYTES_OUT`` (0x16 in the
interface). Rate control sets each channel's quantization from the
codestream bytes of the last frame, and reads them together with
``BLOCKS_OUT``. The change goes in as a functional ECO on release 1.0's
routed database, so release 1.0's RTL, testbench and layout scripts stay as
they are, and ``make`` still builds release 1.0's database. The RTL and
testbench changes are patches in ``eco/``, which ``make`` applies to a copy in
the build folder.

Event stages
~~~~~~~~~~~~

The count is taken where ``BLOCKS_OUT`` takes its blocks: when a segment's last
word is pushed from its lane into the output queue. A count taken at the port
would lag ``BLOCKS_OUT`` by up to two queued segments for as long as the
packetizer stalls. The output assembler registers the push of a last word
(``segment_sent``) and the length that the word's beat will carry
(``sent_length``). The core registers, 120 um to the west, register both again
(``sent_seen``, ``length_seen``), and only then is the length added. So every
path crosses the die once, between two registers, and no new path starts at
``out_ready``. The push, the block's end in the lane and the count all land on
the same edges, so ``BYTES_OUT`` and ``BLOCKS_OUT`` agree about every block
whenever they are read in one request or two. The length register has no
reset, because the counter reads it only while ``sent_seen`` is 1.

Counter clock
~~~~~~~~~~~~~

The counter is clocked like the other three counters, through a clock gate of
its own (``u_bytes_out_gate``), open on ``sent_seen``, on a clearing write and
during reset. The patched RTL and the ECO use the same gate, because the
equivalence check compares them register by register. One ``ICGx2`` driving
32 scan flops would give a clock slew near 70 ps at typical and hang up to
120 ps below the leaves at SS, so the ECO builds a branch for it as the tree
builder built the others: the gate on the leaf net of ``BLOCKS_OUT``'s gate,
and two leaf buffers behind it, 16 flops each. The two event stages each get a
leaf buffer of their own beside them. The ECO picks each buffer's size and tap
(the parent net of the nearest leaf, or one level up) by the arrival at SS
against the mean of group 3's registers, and refuses a choice that moves the
arrival of group 3's own registers by more than 3 ps.

Cells and places
~~~~~~~~~~~~~~~~

The ECO adds 66 flops, the clock gate, four clock buffers, 166 cells copied
from the patched synthesis and 70 cells of the read path, 307 in all. The
copied cells are the cones of the new registers and of the gate's enable,
traced in the patched netlist back to register outputs and to nets that
already feed an unchanged register, which the database holds under the same
register name. The read path is changed at the ring node's read and error
registers, which load in the cycle of a request: the count of a request to
0x16 is ORed into the read data, and the error flag becomes the write bit,
because release 1.0 reads 0 with the error flag at 0x16.

Each new cell is placed at the mean place of the cells that it connects to.
Cells of the core registers and the ring node are also drawn to their unit's
centre, so the event stages sit at the two ends of the die. Release 1.0's
cells are locked while the new cells are legalized into free sites, so no
cell of release 1.0 moves or goes.

Chains
~~~~~~

The new flops belong to group 3, the group of the output assembler and the
core registers. Keeping every chain within one flop of the others would move
release 1.0's flops to other groups, so the new flops are spread over group
3's eight chains instead: two chains take 9 and six take 8, from north to
south as the chains' bands run, each flop in the link of its chain that it
lengthens least. No flop goes at a chain's end, because the last flop drives a
``scan_out`` port in functional mode too, and a link's delay cells stay in
front of the flop that they protect. Group 3's chains are 360 or 361 flops
long and the others keep 352 or 353, so a load takes 361 shift cycles in place
of 353, 2.3% more tester time.

Utilization
~~~~~~~~~~~

The ECO level has no floorplan of its own. Its starting utilization is the
patched synthesis's standard cells (56,630 cells, 7,824 um2 in run 23) with
the macros (5,056 um2) on release 1.0's core of 24,674 um2: 52.2%. The SLVT share and the
static drop are measured on the ECO's own database.

Release 1.2: 1 GHz speed grade
------------------------------

Release 1.2 adds a faster grade of the block for the SoC's faster part. The
level ``crux_ebc_1ghz`` runs ``clk`` at 1.000 ns (1 GHz) at SS, 0.63 V and
100 C, and is signed off in two variants, ``crux_ebc_1ghz-func`` and
``crux_ebc_1ghz-shift``. Its function is release 1.1's, ``BYTES_OUT``
included, and no cycle count changes. The three lanes still code 650 samples
per 1,000 cycles, which is 650 Msamples/s at 1 GHz against 552.5 Msamples/s
at 850 MHz. Releases 1.0 and 1.1 stay as they are and keep building.

The grade is a drop-in replacement for release 1.1. It keeps the outline,
die, core, rows, ports, pins, pin order and bumps, so the parent keeps its
floorplan and abstract and takes only new timing models. Everything inside
the core may change: the places of the macros, the grid straps below M8, the
placement, the clock tree and the chains. Unlike release 1.1 the grade is not
an ECO. It is a new implementation from release 1.1's RTL, with its own
synthesis, floorplan, grid, placement, scan, clock tree, routing and hold ECO,
built by the same flow scripts with the grade's settings and constraints.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Only ``clk`` changes. ``ring_clk`` and the four scan clocks keep their
periods, and the uncertainties, derates and skew targets are those of release
1.0. The neighbours on the core clock run at 1 GHz in the faster part as well,
so each core-clock port budget keeps its share of the period. The neighbour's
share is scaled by 1,000 / 1,176 and rounded up, and the block keeps the rest
of the period inside the outline.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour, 850 MHz (ps)
     - Scaled (ps)
     - Neighbour, 1 GHz (ps)
     - Block, 850 MHz (ps)
     - Block, 1 GHz (ps)
   * - intake (``in_*``)
     - 470
     - 399.7
     - 400
     - 706
     - 600
   * - codestream (``out_*``)
     - 590
     - 501.7
     - 502
     - 586
     - 498
   * - feedthrough (``ft_*``), each side
     - 530
     - 450.7
     - 451
     - 646
     - 549

The ring keeps 4,000 ps against ``ring_clk`` and the scan ports 2,000 ps
against their group clocks. In functional mode ``scan_in`` and ``scan_out``
take the budgets of the intake and codestream ports beside them, as before.

Budgets count from the mean clock arrival at the port registers, as in release
1.0, so the clock tree's insertion delay does not eat into them. The parent
must balance its neighbours' clocks to that arrival, and the integration notes
say so.

Outline
~~~~~~~

The grade's floorplan takes the die, the core, the rows and the pins from
release 1.0's final layout instead of sizing the core from the netlist at 52%
starting utilization. The 52% rule sized the 850 MHz outline, and release
1.1's synthesis alone would already give a slightly different die and so move
the east pins. Measured as the grade's synthesized cells plus the macros over
that fixed core, the grade's starting utilization is 52.3% (56,993 cells of
7,848 um2 and the macros' 5,056 um2 on the core of 24,674 um2, run 23). The floorplan check holds the grade to the fixed
outline in place of the 52% setting, and a global route without overflow
shows that the cells still fit.

Scan groups
~~~~~~~~~~~

Release 1.1 put its 66 new flops into group 3, whose chains grew to 360 or 361
flops. The grade evens the groups out again with an RTL patch of its own
(``grade/scan_groups.patch``), applied on top of release 1.1's patch. It moves
24 feedthrough bits out of group 3, eight to each other group. Each bit has
two flops, so group 3 gives up 48 flops and every other group gains 16.

.. list-table::
   :header-rows: 1

   * - Group
     - Feedthrough bits, release 1.1
     - Feedthrough bits, release 1.2
     - Flops, release 1.2
   * - 0
     - none
     - 0 to 7
     - 2,837
   * - 1
     - 67 to 133
     - 83 to 157
     - 2,833
   * - 2
     - 0 to 66
     - 8 to 82
     - 2,833
   * - 3
     - 134 to 264
     - 158 to 264
     - 2,834

The 11,337 flops then fill 32 chains of 354 or 355 flops, and a load takes
355 shift cycles. The patch only moves flops between group clocks, so the
function is unchanged, and the grade's shift constraints follow the new
groups.

Timing
~~~~~~

At 850 MHz the worst path was the MRP engine's loop of C, CT and byte-out,
with +78.6 ps of slack in release 1.0, followed by the byte counter's adder
with +39.6 ps in release 1.1. At 1,000 ps every path with less than 176 ps of
slack at 850 MHz fails at first, so the loop must gain about 100 ps and the
adder about 140 ps.

We work in this order:

1. Synthesis at 1,000 ps with RVT, LVT and SLVT cells.
2. Release 1.0's floorplan as the start. Each lane's macros stand at the
   outer end of its quadrant, and timing-driven placement keeps the lane's
   engines beside them.
3. Repair by size and threshold, LVT before SLVT, within the 25% SLVT cap.
4. The clock tree as before.
5. The hold ECO in both modes at SS and FF, with OpenROAD's commands only, as
   in release 1.1's repair stage. Release 1.0's hold stage calls a repair
   command that only our layout tool has, so that call moves into a hook under
   ``tools/``, and release 1.0's final DEF must come out unchanged by the move.

An RTL change for timing is allowed only where a report shows a path that
three different, well-founded flow attempts have failed to close. It keeps
every cycle count and port behaviour, goes in as a patch of its own on top of
release 1.1's, and gets a row in the design review. The testbench must pass
unchanged.

Power
~~~~~

Functional power scales with the clock, to about 61 mW x 1.176 = 72 mW, plus
the leakage of the added LVT and SLVT cells. The drop scales with it, from
1.47% (VSS, release 1.1) to 1.73%, and with the added leakage we expect about
1.75%, under the 2.4% bar.

The SRAM figures for the drop are per-cycle energy estimates, so they are
scaled by 1.176 as well, to 2.352 mW for each 256x64 SRAM and 1.764 mW for each
128x64 file. The grade has one figure per macro for both workloads. Shift
still runs at 200 MHz, so in shift the scaled figures are a conservative
bound. The nine SRAMs count 19.4 mW there in place of 16.5 mW, shift power
rises to about 39 mW and its drop to about 0.80%. The bench's power runs use
the grade's clock, so their activity is that of 1 GHz.

Verification
~~~~~~~~~~~~

The grade runs every run of release 1.1's bench on its RTL and netlists, the
timed runs at 1.000 ns. Two checks are applied by the testbench only at
1.176 ns: the ring latency bounds of core-register frames, which the probe
build of the bench checks, and the four-state reset check, whose clock is
fixed at 1.176 ns. Both run at 1.176 ns on the grade's RTL and netlist from
the project's own scripts, and are not run at 1.000 ns. The staggered-shift
flush of all 32 chains, equivalence and the target checks run on the grade's
final netlist as for release 1.0.

Release 1.3: four-lane derivative
---------------------------------

Release 1.3 adds the block's four-lane derivative for a channel that needs a
third more coding rate. The level ``crux_ebc_4lane`` is release 1.1's
function, ``BYTES_OUT`` included, with ``LANES = 4``, so it has four lanes and
12 SRAM macros, and it runs ``clk`` at 1.176 ns (850 MHz) with release 1.0's
limits. The array codes about 867 samples per 1,000 cycles (737 Msamples/s)
against 650 for three lanes. It is signed off in two variants,
``crux_ebc_4lane-func`` and ``crux_ebc_4lane-shift``. Releases 1.0, 1.1 and
1.2 stay as they are and keep building.

The derivative keeps the ports, the pin order, the edges of each port group
and the bump pitch, so the parent swaps in a larger abstract and new timing
models. Everything else is a new implementation: release 1.1's RTL as the
build copies it, with two patches of the derivative's own on top
(``four_lane/scan_groups.patch`` and ``four_lane/lanes.patch``, which makes
four lanes the top's default in that copy), its own synthesis, outline,
floorplan, grid, placement, scan, clock tree, routing and hold ECO, built by
the same flow scripts with the derivative's settings
(``flow/crux_ebc_4lane.tcl``) and constraints.

What is shared and what is new
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - As release 1.1
     - New in the derivative
   * - RTL
     - every unit, ``BYTES_OUT`` and every cycle count
     - ``LANES = 4`` and the scan groups of the top
   * - interface
     - ports, port order and edges, registers, resets, budgets
     - ``ID`` reports four lanes, ``out_lane`` carries 0 to 3
   * - testbench
     - every run and check, the locked bench with release 1.1's patch
     - two queue cases scale with the lane count
   * - flow
     - every stage script and setting
     - the lane regions of global placement, the derivative's settings
   * - implementation
     - none
     - synthesis, outline, floorplan, grid, placement, chains, tree, routing
   * - scan
     - 32 chains in four groups, quarter-period offsets
     - groups of 3,675 to 3,677 flops, chains of 459 and 460

Size
~~~~

The first synthesis of the derivative, with every register kept as in the
other levels, gives 71,708 cells and 14,704 flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Cell area (um2)
   * - lane (each of four)
     - 16,933
     - 3,358
     - 2,359
   * - feedthrough
     - 1,060
     - 530
     - 178
   * - output assembler
     - 1,077
     - 203
     - 157
   * - intake
     - 571
     - 207
     - 86
   * - core registers and byte counter
     - 727
     - 190
     - 110
   * - ring node
     - 484
     - 134
     - 69
   * - top (resets)
     - 57
     - 8
     - 6
   * - total
     - 71,708
     - 14,704
     - 10,041

The output assembler selects among 12 segment queues in place of 9, and the
intake keeps bank flags for four lanes. Everything else is the same logic as
release 1.1's, four times where it is per lane.

Outline
~~~~~~~

The outline is sized like release 1.0's, from this synthesis, at 52% starting
utilization and a core of width to height 1.6:1. In run 23 the 10,037 um2 of
cells and the 6,742 um2 of the 12 macros need a core of 32,267 um2. The core
height of 142.01 um rounds up to 526 rows of 0.27 um, and the width follows on
the site grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Four lanes
     - Three lanes (release 1.0)
   * - core
     - 227.232 x 142.020 um, ratio 1.600
     - 198.666 x 124.200 um, ratio 1.600
   * - die
     - 229.392 x 144.180 um (33,074 um2)
     - 200.826 x 126.360 um (25,376 um2)
   * - starting utilization
     - 52.0%
     - 52.0%

The height is a whole number of rows, so the ratio is held to 1.6 within 0.02
and the starting utilization to 52% within 0.5 points, as in release 1.0.

Floorplan
~~~~~~~~~

Each lane owns one quadrant: lane 0 north-west, lane 1 north-east, lane 2
south-west and lane 3 south-east. A lane's two SRAMs and its plane-state file
form a row flush with its outer edge (north for lanes 0 and 1, south for lanes
2 and 3) at the outer end, as in release 1.0, mirrored so that their M4 pins
face the lane's context formation and never turned by 90 degrees. Each row is
56.8 um long with the 5 um clearances, so the macro-free centre band is 113.6
um wide and carries the feedthrough from north to south. The west and east
pins lie on the open span of 54.0 um between each edge's two macro rows, in
the interface's order.

The floorplan is release 1.0's script, which already places a fourth row in
the south-east corner. What is new is that global placement holds each lane
in its quadrant. The global placement stage finds every cell of lane ``l`` by
its instance path (``g_lane[l].``), which covers its context formation, its
three pass engines and the rest of the lane, and puts them in a region that
spans the lane's quadrant but for two channels: 16 um down the centre, under
the feedthrough's pins, and 12 um across the middle, between the side spans.
Cells of no lane (the feedthrough, the intake, the output assembler, the core
registers and the ring node) are placed in the channels. The regions are
removed once global placement ends, so the legalizer, the clock tree and the
repairs may put their buffers anywhere. In the grade, which has no regions,
the MRP engines had drifted towards the centre band, and lane 1's into the
empty south-east quadrant, which is lane 3's here.

Scan groups
~~~~~~~~~~~

With ``LANES = 4`` the RTL puts lane ``l``, its MRP engine included, in group
``l``, the intake in group 2 and the output assembler in group 1. Group 0
would also hold the ring node, the core registers, the counter and the top's
reset flops, 3,687 flops with no feedthrough bit, where 32 chains of 459 or
460 flops allow at most 3,680 in a group. The derivative's scan-group patch
therefore moves the core registers and the counter (190 flops) to group 3,
and splits the feedthrough's 265 bits, two flops each, so that all four groups
fall in one window from 8n to 8n + 8 flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Feedthrough bits
     - Flops
   * - 0
     - lane 0, ring node, core reset synchronizer
     - 0 to 89
     - 3,677
   * - 1
     - lane 1, output assembler
     - 145 to 201
     - 3,676
   * - 2
     - lane 2, intake
     - 90 to 144
     - 3,676
   * - 3
     - lane 3, core registers and byte counter
     - 202 to 264
     - 3,675

Every chain is 459 or 460 flops long, so a load takes 460 shift cycles against
353 in release 1.0, 30% more per pattern. The patch only moves flops between
group clocks, so the function is unchanged, and the shift constraints follow
the new groups.

Timing
~~~~~~

The clocks, uncertainties, derates and port budgets are release 1.0's, and the
budgets count from the mean clock arrival at the port registers. Release
1.1's worst paths, the MRP engine's loop of C, CT and byte-out and the byte
counter's adder, do not depend on the lane count. What grows with the outline
is the intake's write bus to lanes 1 and 3 and the segment buses of lanes 0
and 2 to the output assembler, which cross the centre band, the register ring
to the lanes, the output assembler's selection among 12 streams and the
feedthrough's middle stage over about 145 um. These are read first at
placement. The order of work is release 1.0's: synthesis with RVT, LVT and
SLVT cells, the floorplan above, placement judged at SS with scan flops, clock
gates, OCV and uncertainty, routing only when placed slack is within about 5%
of the period and global route has no overflow, repair by size and threshold,
and the hold ECO in both modes at SS and FF with OpenROAD's commands only.

Power
~~~~~

Functional power grows with the lanes to about 80 mW, and shift power to about
47 mW. The 12 SRAMs count 22 mW of it at the specification's figures (2.0 mW
for each of the eight 256x64 SRAMs and 1.5 mW for each of the four 128x64
files). The bumps keep their 50 um pitch, centred on the new outline, and the
die still holds 15 of them (7 VDD and 8 VSS), so each carries about 31% more
current. Power per area stays the same (about 2.4 mW per 1,000 um2), and the
outer bump columns now lie about 5 um inside the die in place of half off it.
We therefore expect the drop to stay near release 1.1's 1.47% on VSS. Even if
it scaled with the current per bump it would be 1.9%, under the 2.4% bar.

Verification
~~~~~~~~~~~~

Every run of release 1.1's bench runs on the derivative's RTL, synthesized and
final netlists at 1.176 ns. The bench reads the lane count from ``ID``, prints
``FIGURE lanes 4``, and its natural run gives the block time and lane rate. A
bench patch of the derivative scales the held-output-bank case and the
descriptor race with the lane count (see the testbench's notes). Coverage and
mutants, equivalence of the final netlist with the derivative's synthesis,
the staggered-shift flush of all 32 chains, the four-state reset check, the
clock report and the target checks (SLVT share, drop per rail and workload,
starting utilization, core ratio, chain lengths and lane count) run on the
derivative as on release 1.0.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

The four-lane derivative goes to tapeout for the SoC's channels, so a late
change of function must be possible in metal alone. Release 1.4 puts islands
of spare cells into the derivative's base (level ``crux_ebc_4lane``) and
makes a first metal-only ECO on that routed base (level
``crux_ebc_4lane_eco1``). The base keeps release 1.3's RTL, constraints,
outline, pins and floorplan, and its floorplan stage writes the same database
byte for byte. Releases 1.0 to 1.2 are unchanged.

Spare-cell islands
~~~~~~~~~~~~~~~~~~

A stage between the scan stitch and detailed placement makes the islands. It
runs only where the level's settings give a spare mix, so the three-lane
levels' stages do what they did before. Each island holds the same 21 cells,
all RVT at small drive:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per island
     - Inputs tied to
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx2``
     - 2 each
     - low
   * - ``nand2``, ``and2``
     - ``NAND2x1``, ``AND2x2``
     - 2 each
     - high
   * - ``nor2``, ``or2``
     - ``NOR2x1``, ``OR2x2``
     - 2 each
     - low
   * - ``aoi22``, ``ao22``
     - ``AOI22x1``, ``AO22x1``
     - 1 each
     - high
   * - ``oai22``, ``xor2``, ``xnor2``
     - ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - low
   * - ``dff``
     - ``DFFHQNx1``
     - 2
     - low (clock and data)
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - (drive the ties)

The kit has no 2-to-1 multiplexer, so an ``AO22`` with one of the inverters
stands in for one. Every input of a NAND2, AND2, AOI22 or AO22 sits on the
island's tie-high net and every other input on its tie-low net, so no spare
toggles. Outputs are left open. An island is 2.377 um2
in five rows of at most 2.16 um.

The islands lie on a grid over the standard-cell area. The core spans (1.08,
1.08) to (228.31, 143.10) um. Each half beside the 16 um feedthrough column is
105.6 um wide and takes round(105.6 / 30) = 4 columns at a 30 um pitch,
centred in the half (x = 8.89, 38.89, 68.89, 98.89, 130.50, 160.50, 190.50
and 220.50 um), and the 142.0 um core height takes round(142.0 / 30) = 5 rows
(y = 12.09 to 132.09 um).
Of the 40 spots, 24 are clear of the 12 macros with their 5 um pin clearance
and of the feedthrough column. Four closer zones add islands where changes of
function land: the box of the middle 90% of the cells of the core registers,
the ring node, the intake and the output assembler, with a 5 um margin, gets a
15 um lattice, and a spot within 11.25 um of an island already taken is left
out. In run 23 that adds 2, 2, 1 and 3 islands. Each island then moves up to 3 um to the
least crowded footprint near its spot, so that legalization disturbs few
placed cells. The islands are named by grid row and column (``r2c3``) or by
zone, row and column (``z1r0c1``), and each cell by island, kind and index
(``spare_r2c3_nand2_0``), so an ECO finds them by query.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - islands
     - 32 (24 on the grid, 8 in the zones)
   * - spare cells
     - 672 (21 an island)
   * - spare cell area
     - 76.0 um2, 0.63% of the final 12,070.8 um2 of standard cells
   * - starting utilization
     - unchanged (the synthesized cells and macros over the core)

Gates and tie cells are ``dont_touch`` in the database, because repair would
otherwise remove gates whose outputs are open and would rebuffer or merge the
tie nets. The flops are left free, because the tree builder stops at a
``dont_touch`` flop. Their clock and data pins sit on the tie-low net, so they
are no sink of any clock tree. The stage runs after the scan stitch, so no
spare is on a chain and the chains stay at 459 and 460 flops.
``scripts/check_spares.py`` counts the spares on the final DEF by island and
kind, checks each input on its own island's tie and each output open, and
fails if any spare of the stage's list is missing.

The spares move about 1% of the cell area, which is enough to change the
choices of the setup repair behind the clock tree. In the first build with
spares its sizing pass, which also resizes paths that met, resized 11,201
cells, and setup at sign-off fell from +86.1 to +47.6 ps. The derivative's
settings therefore hold that repair to the cells of failing paths, as the
global-route stage's repair already is, and the base then signs off at
+69.0 ps with hold at +13.8 ps (run 23, ``runs/23_port_reset.rst``).

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The ECO level ``crux_ebc_4lane_eco1`` adds two changes that the SoC's power
manager asks for once the base layers are committed, both in spares and metal
alone. ``STATUS`` bit 9 ``idle`` reads 1 when every block whose last beat was
taken has left the codestream port, and the low byte of ``ID`` becomes metal
revision 0x02 (``0xEBC0_0402``). The interface document gives their exact
behaviour and the drain procedure.

The RTL change is ``metal_eco/rtl.patch`` on the derivative's build copy. It
exports the terms that ``idle`` needs and forms, with no register of its own,

.. code-block:: systemverilog

   idle = ~(block_handoff | (|lane_entering) | (|lane_busy) | out_valid);

where ``block_handoff`` covers a block from the edge that takes its last beat
(the next value of ``block_accepted``) through ``block_accepted`` to the
descriptor flags ``block_valid``, and ``lane_entering`` is each lane's entry
register ``entry_block_valid``. On its way from the intake to a lane a block
is seen at the input of ``block_accepted`` and in three registers before the
lane's busy bit takes it over, so with four lanes and the output queue
``idle`` needs 15 source nets. No existing net already ORs any two of them.

The patched RTL is synthesized with the derivative's script as the reference
of equivalence. The ECO itself is ``metal_eco/logic.tcl``, a script of
database commands on the base's final database. ``metal_eco/map_nets.py``
finds each source net in the base's final netlist by register name and
function (flops have only ``QN``, so most nets are inverted terms), and the
script takes for each gate the nearest free spare of its kind, clears
``dont_touch`` on exactly the spares it takes, moves their inputs from the
ties to the nets and connects their outputs. It adds, removes, moves and
resizes no cell, and checks that at its end.

.. list-table:: Gate-level mapping (base of run 23)
   :header-rows: 1

   * - Gate
     - Spare
     - Island
     - Function
   * - ``intake_taken``
     - NOR2
     - ``z1r0c0``
     - no block at the intake's last beat or in ``block_accepted``
   * - ``west_descriptors``, ``west_intake``, ``west_lanes``, ``west_quiet``
     - AND2, NAND2, NAND2, NOR2
     - ``z1r1c0``
     - descriptors of lanes 0 and 2, then the west half quiet
   * - ``lane0_quiet``, ``lane2_quiet``
     - NOR2, NOR2
     - ``z1r0c0``, ``r1c2``
     - lane entry register and busy bit of lanes 0 and 2
   * - ``lane1_quiet``, ``lane3_quiet``
     - NOR2, NOR2
     - ``r3c5``, ``z3r0c3``
     - the same for lanes 1 and 3
   * - ``east_descriptors``, ``lane3_intake``
     - AND2, NAND2
     - ``r2c4``
     - descriptors of lanes 1 and 3 with lane 3
   * - ``lane1_output``
     - NAND2
     - ``z3r1c3``
     - lane 1 with the output queue
   * - ``east_quiet``
     - NOR2
     - ``z3r0c3``
     - the east half quiet
   * - ``any_block``, ``status_idle``
     - NAND2, OAI22
     - ``r2c3``
     - some block on its way; bit 9 of the read data with ``idle`` on a
       ``STATUS`` read, into the read-data register's select gate
   * - ``local_frame``, ``id_read``
     - NAND2, NAND2
     - ``r2c3``, ``z0r1c0``
     - the node's own local-read select: a complete frame for this node,
       a read, address 0x00
   * - ``id_bit0``, ``id_load``, ``id_bit1``
     - AO22, NOR2, OR2
     - ``z0r1c0``, ``r2c3``, ``r2c3``
     - ``ID`` bit 0 cleared and bit 1 set on that select alone

The 20 gates come from 9 islands. ``ID`` is returned by the ring node itself,
which loads it into its frame register ``data_low``, the register that passing
and returning frames load too. The revision gates therefore act on the D pins
of ``data_low[0]`` and ``data_low[1]`` and are qualified by the node's own
local-read select, never by the address alone.

The ECO changes 55 nets: the 15 source nets of ``idle`` and the two
``STATUS`` decode nets of the read path, 4 nets of the local-read select, the
two old D nets of ``data_low[0]`` and ``[1]`` and the old bit-9 net of the
read path, the 20 new gate outputs and 11 tie nets that lose loads. The plan's
figure of about 30 assumed about eight source nets. The level's goal of at
most 60 nets routed again stays twice the plan's count, which these 55 meet.

Routing holds every other wire. In a scratch session read from the DEF every
unchanged net becomes special with its own shapes, only the 55 nets are
routed, from M2 up to the lowest top layer that leaves no violation, and their
wiring is spliced into the patched DEF. The clock nets' wires are compared from
end to end with the base's and must be equal. Sign-off's ``[frozen]`` table
holds ports, pins, pin order, outline, clock tree, placement and the base
layers to the base's final database, and the layers M8, V8 and M9 as well.

Timing and power of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell is sized, so the new paths must meet timing with the spares where
they stand. The ``idle`` tree puts up to five new gates in a row, and the
ECO's 55 nets take 1,175 um of new wire on M2 and M3 in run 23, the longest
107 um (the intake's ``block_accepted``, carried to the ``intake_taken`` gate
in the ring node's zone). It feeds a read path that has about 460 ps of
setup slack at SS on the base, and the revision gates add two levels in front
of ``data_low``, whose paths have over 840 ps. Hold on these paths is set by
the existing registers and the new gates' delay, so it can only grow. In run
23 ``make metal-eco-paths`` measured +219.0 ps of setup on the ``idle`` path
and over +755 ps on the revision paths at SS, and 50.3 ps or more of hold on
them at FF (``runs/23_port_reset.rst``). The ECO adds no switching logic that toggles with the data
beyond 20 small gates, so power and drop stay the base's within rounding, and
sign-off judges them again on the ECO's database.

Verification of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base runs every check of release 1.3 and the spare count. The ECO level
runs its bench patch on the patched RTL and on its final netlist, its probe
build, both hand-made mutants, the bench on the derivative's own RTL (which
must fail), equivalence of the logic stage's netlist with the patched RTL,
the staggered-shift flush of all 32 chains on its final netlist, the
four-state reset check with ``idle`` among the signals that must be known and
1 after reset, the target checks, the wire comparison, the GDS layer
comparison and the view check, and sign-off with its ``[frozen]`` table and
goals. ``tb/README.rst`` describes the bench patch.
