Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each fault below was shown
with a concrete failing case. The table keeps the case, its severity, the fix
that the design now carries (or why there is none) and the test or run that
covers it. Rows D1 and D2 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Top plane 11 with one sample set on row 3 of stripe 0. The CUP makes
       it significant, and the SPP of stripe 1 then sees it through the
       stripe line and codes samples that the standard codes in the CUP.
       Most 12-plane Laplacian blocks hit this.
     - serious
     - Significance gained in a plane's CUP is a separate flag in the
       left-column registers and the stripe line, masked out of the SPP and
       MRP neighbour terms. The first coded plane has no SPP or MRP.
     - Every bench run compares each segment with the serial-order model.
       The directed case has isolated samples on row 3 of stripes 0 to 6.
   * - R2
     - The plane-state file has a registered output, so a word read two
       columns ahead arrives one cycle late: stale state, or a bubble per
       word (about 1,000 cycles a block).
     - moderate
     - The address for column ``j + 1`` is presented while the SPP is on
       ``j - 2``. Address and output register stall with the sweep.
     - Bench run ``natural`` (``FIGURE block_cycles``) and run
       ``backpressure``.
   * - R3
     - With three lanes, 3 x 1,024 / 6,500 is 473 samples per 1,000 cycles,
       below an array goal of 630. Counted from the first block start, four
       lanes give 624.
     - serious
     - The goal is per lane: ``samples_per_kcycle / lanes`` at least 157.5,
       measured in steady state once every lane has started. The
       6,500-cycle block limit stays.
     - Sign-off goals on bench run ``natural``.
   * - R4
     - A CUP column in the first coded plane with four samples set and no
       significant neighbour gives ten decisions: run length, two uniform,
       a sign, then significance and sign for three rows. A record sized
       for nine drops the last sign.
     - moderate
     - CUP records and the serializer hold ten decisions, SPP eight and MRP
       four.
     - Directed case with that column. Mutants on the serializer count.
   * - R5
     - ``out_valid`` high and ``out_ready`` low when ``rst_n`` falls: the
       output register's clock gate stays closed, so ``out_valid`` stays high
       through reset. The intake word counter keeps its value and misplaces
       every later block.
     - serious
     - Every clock-gate wrapper ORs its domain's synchronized reset into the
       enable.
     - Bench run ``core_reset`` with ``out_ready`` and ``in_valid`` low across
       reset. Four-state reset simulation.
   * - R6
     - A core reset three cycles after the acknowledge rises: the ring side
       misses it, the request stays high and the core repeats the write
       after reset. A ring reset alone with a toggle handshake makes the core
       apply a write that no frame sent.
     - serious
     - In-reset levels cross between the domains, both ends of the handshake
       stay in reset until both sides have seen it, and core-register frames
       are answered with the error flag while the core is in reset.
     - Bench runs ``core_reset`` and ``ring_reset``: a reset one cycle after
       the acknowledge, a ring write in the first ring cycle after a core
       reset, a ring reset during a core-register write.
   * - R7
     - Balancing chains flop by flop puts flop B of group 1 into a group 3
       chain A-B-C. B shifts at 1.25 ns and C at 3.75 ns takes B's new
       value, so a bit is lost while timing passes.
     - serious
     - The RTL fixes each register's group by its group clock. Feedthrough
       flops even out the counts. Links stay within a group, or go to an
       earlier group in phase through a lockup latch.
     - Floorplan and scan check in CI. Staggered-shift simulation of every
       chain on the final netlist.
   * - R8
     - In shift, ``scan_en`` at 1 holds each clock gate's test enable at 1,
       and the timer passes no edge through it, so the flow sees gated
       registers as unclocked while sign-off times them. About 2,800 hold
       misses at FF would appear first at sign-off.
     - serious
     - The flow SDC leaves ``test_mode`` and ``scan_en`` free, with ``clk``
       and the scan clocks defined together and logically exclusive behind
       the muxes. Sign-off modes keep the case analysis.
     - Shift-mode hold at FF in the flow's timing reports and in sign-off's
       ``shift`` mode.
   * - R9
     - Intake registers at latency L, feedthrough flops at L + 70 ps and
       output registers at L + 80 ps put the intake registers 64 ps from
       the mean, outside sign-off's window of 58.8 ps.
     - moderate
     - Port registers are kept within 30 ps of their mean arrival at every
       corner, and the skew script reports it.
     - Skew script in every layout run. Sign-off check ``clocks``.
   * - R10
     - The pin-channel rule gives no channel inside a lane's row of macros.
       Abutted, the outer SRAM's 138 signal pins sit against its neighbour's
       obstruction, with no room for the hold buffers of its inputs.
     - moderate
     - At least 5 um stays clear in front of every macro pin edge, whatever
       it faces, which makes a lane's row about 57 um long.
     - Floorplan check in CI.
   * - R11
     - An LPS at Qe = 0x0001 shifts C by 15 bits. With CT at 1 and a stuffed
       bit after 0xFF, byte-outs fall after shifts 1, 8 and 15. CT depends on
       the last byte, so the loop cannot be pipelined away.
     - moderate
     - The loop is real and is listed as the third one-cycle loop. The third
       byte-out of the case cannot happen: the byte after 0xFF is at most
       0x8F, so the second byte-out is a plain one and CT is 8 after it. A
       decision gives at most two byte-outs, and the byte-out stage is built
       for two. The path for a third was removed from the RTL.
     - Directed block 4: an LPS at Qe = 0x0001 coded with CT at 1 right after
       0xFF (plane 12 MRP). The bound checker of the probe build fails any
       decision with more than two byte-outs, and the model's check counts
       them over every case. Timing of the loop after routing.
   * - D1
     - Lane 0 ends block 0 while ``out_ready`` is low, starts block 4, and
       block 4's first CUP beat leaves before block 0's last SPP beat. Both
       carry lane 0, so the packetizer files block 0's data under block 4.
     - serious
     - A lane starts a block only after every segment of the previous block
       has left it. The interface states the block order for each lane.
     - Bench run ``backpressure`` checks the block order for each lane.
   * - D2
     - A block with five or more coded planes whose magnitudes are all 2 or
       more has an empty raw SPP in plane 0, which looks like the marker of
       an all-zero block.
     - moderate
     - The all-zero block's beat carries ``out_pass`` 3. Every empty pass
       still sends one last beat with length 0 and its own plane and pass.
     - Directed cases: an all-zero block and a block with an empty raw pass.

The reviewers also checked, and found sound, the macro area and outline,
the pins per edge, the ping-pong hand-off and intake rate, the write-behind
distance at wraps, the raw packer width, the output port bandwidth, the SRAM
read path, the column step, the feedthrough run, the port budgets, the power
and the drop budget.

Release 1.1 change
------------------

The byte counter of release 1.1 and its ECO plan were reviewed in the same way
by a reviewer given the requirements, the plan, the change's plan and release
1.0's interface and RTL. The change's plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new ``ICGx2`` (a don't-use cell, so never resized) wired straight to
       the 32 counter flops: about 15 fF of clock pins and 14 fF of wire give
       70 to 130 ps of clock slew at typical against sign-off's 60 ps, and at
       SS the flops hang 72 to 116 ps below a leaf at about 264 ps. Skew over
       ``clk`` registers goes from about 36 ps to 90 to 150 ps against 80 ps,
       and at FF every path into the counter needs hold padding.
     - serious
     - The ECO has a clock step: the gate sits on the leaf net of a
       neighbouring gate with two leaf buffers behind it, each event stage
       gets a leaf buffer, and each size and tap is chosen by arrival at SS
       against group 3's mean without moving group 3's registers by more than
       3 ps. The patched RTL has the same gate. New flops stay off chain ends.
     - Sign-off clocks check of both ECO variants; clock report on the ECO
       database (skew, port-register window, new flops against their group at
       SS and FF); FF hold of both modes.
   * - E2
     - Counted at the port, ``BYTES_OUT`` lags ``BLOCKS_OUT`` while the
       packetizer stalls: lane 1's last CUP segment of block n (300 bytes) and
       a lane 2 MRP segment (40 bytes) sit in the two-entry output queue with
       ``out_ready`` at 0 for 2,000 cycles. ``BLOCKS_OUT`` counts block n and
       ``BYTES_OUT`` lacks 340 bytes, so rate control reads frame f short and
       frame f+1 long.
     - moderate
     - A segment is counted when its last word leaves its lane, where
       ``BLOCKS_OUT`` counts blocks. This keeps ``out_ready`` off the event
       path and adds no port register.
     - Bench run ``bytes_out``: ``out_ready`` held low across a block's last
       segment, with both counters read together against the model.
   * - E3
     - The target check cannot judge the starting utilization of an ECO,
       which has no floorplan. On the ECO's final DEF it reads (9,279 +
       5,056) / 24,688 = 58.1% and fails. On release 1.0's floorplan DEF it
       passes and measures nothing of the ECO.
     - moderate
     - The ECO's utilization is the patched synthesis's cells and the macros
       on the frozen core, 52.1%, stated once in the specification. The SLVT
       share and the drop come from the ECO database.
     - Target checks of ``make signoff`` on the ECO level.

The reviewer also checked, and found sound, the wrap time (0.632 s, about 19
frames at 30 frames per second), a two-cycle event pipeline against a clearing
write, the resets of each domain alone with a read in the first cycle after
each, the refusal of writes and of 0x17 and above, the 32-bit read through the
ring, timing from stage to stage across the die, equivalence by register name
with scan held off, the chain balance and a keep list of ports, pins, pin
order and outline.

Release 1.2 change
------------------

The 1 GHz grade was reviewed in the same way by a reviewer given the
requirements, the grade's plan, the block's limits and the project's
documents, constraints and flow settings. The specification's section on
release 1.2 carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The flow sizes the core from the netlist at 52%, so the grade cannot
       keep the outline. Release 1.1's synthesis alone (7,814 um2 of cells
       and 5,056 um2 of macros) gives a core of 198.882 x 124.470 um and a
       die 201.042 um wide against 200.502 um. The frozen outline and pins
       fail before any speed-up, and a netlist 5% larger gives a die of
       26,220 um2 against the 25,479 um2 goal.
     - serious
     - The floorplan takes the die, core, rows and pins from release 1.0's
       final layout. The starting utilization is measured on that core and
       stated once in the specification. The floorplan check holds the grade
       to the fixed outline in place of the 52% setting.
     - The ``[frozen]`` check of outline, pins and pin order in both grade
       variants. The die-area goal. The floorplan check of the grade and its
       global-route overflow.
   * - S2
     - Chains within one flop of each other need flops moved between scan
       groups, and a flop's group is set in the RTL. The 11,337 flops on 32
       chains allow at most 2,840 in a group of eight chains, but group 3
       holds 2,882 since release 1.1. Stitching never moves a flop to another
       group, so it leaves chains of 352 to 361 flops and the chain check
       fails.
     - serious
     - The grade's own RTL patch, on top of release 1.1's, moves 24
       feedthrough bits out of group 3, eight to each other group. The groups
       hold 2,833 to 2,837 flops and every chain 354 or 355. The function is
       unchanged and the shift constraints follow the groups.
     - Floorplan and scan check (chain lengths). Staggered-shift flush of all
       32 chains on the grade's final netlist. Equivalence.
   * - S3
     - Reusing release 1.0's hold stage puts a command that only our layout
       tool has into the grade's flow. With OpenROAD in its place the grade's
       hold stage stops on an unknown command, and the layout scripts must
       keep to OpenROAD's commands.
     - serious
     - The grade's hold ECO uses OpenROAD's commands only, as release 1.1's
       repair stage does. Release 1.0's call moves into a hook under
       ``tools/``.
     - The grade's hold ECO log (``flow/eco.tcl`` with OpenROAD's commands
       only). Release 1.0's final DEF compared before and after the move.
   * - S4
     - The scaled SRAM power also applies in shift, where the clock did not
       change. The grade's limits hold one figure per macro, so in shift the
       nine SRAMs count 19.4 mW in place of 16.5 mW, shift power is about
       39 mW and its drop about 0.80%, not near 36 mW.
     - minor
     - The specification states 39 mW and 0.80% and calls the scaled
       figures a conservative bound in shift.
     - Sign-off power and drop of ``crux_ebc_1ghz-shift``.
   * - S5
     - Checks that the testbench applies only at 1.176 ns cannot run in the
       grade's sign-off bench, which runs every bench run at the grade's
       period. The ring latency bounds are checked only at the rated period,
       and the four-state reset check's clock is fixed at 1.176 ns.
     - minor
     - Both run at 1.176 ns on the grade's RTL and netlist from the
       project's own scripts, and are listed as not run at 1.000 ns.
     - The probe build of the bench and the four-state reset check at
       1.176 ns on the grade's RTL and netlist, listed as not run at
       1.000 ns.
   * - S6
     - Port budgets that keep their share of the period hold only if the
       parent balances its neighbours to the block's insertion. They count
       from the mean arrival at the port registers, 264 ps at SS in release
       1.0. If the parent clocks the packetizer at the pin, its share falls
       from 326 ps at 850 MHz to 238 ps at 1 GHz.
     - minor
     - The grade's integration notes give its insertion and state that the
       parent balances its neighbours' clocks to it.
     - Integration notes of the grade. Timing models with insertion in their
       arcs.

The reviewer also checked, and found sound, the port budgets of 400, 502 and
451 ps (399.7, 501.7 and 450.7 ps rounded up), 549 ps inside the outline for
each feedthrough stage, the scaled SRAM figures, the functional power and
drop, the slack to be found on the byte-out loop and the byte counter's adder,
the throughput, the SRAM read path, the port-register window against
sign-off's and the cell ceiling.

Release 1.3 change
------------------

The four-lane derivative was reviewed in the same way by a reviewer given the
requirements, the derivative's plan, the block's original plan and the
project's specification, integration notes, top-level RTL, release 1.1's RTL
patch, limits and README. The specification's section on release 1.3 carries
each fix but that of F6, which was not taken.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With ``LANES = 4`` the RTL puts lane 0 (3,358 flops), the ring node
       (134), the core registers (141), the byte counter (49) and the top's
       reset flops (5) in group 0: 3,687 flops with no feedthrough bit, where
       14,704 flops on 32 chains of 459 or 460 allow at most 3,680 in a
       group. Moving feedthrough bits alone cannot balance the groups, and a
       test of "groups within 8 flops" also passes 3,671 and 3,679, which give
       chains of 458 to 460.
     - serious
     - The derivative's scan-group patch moves the core registers and the
       counter to group 3 and splits the feedthrough bits 90, 55, 57 and 63
       over groups 0, 2, 1 and 3. All four groups must fall in one window
       from 8n to 8n + 8 flops (3,675 to 3,677 here).
     - Floorplan and scan check (chains of 459 and 460 flops). Staggered-shift
       flush of all 32 chains on the final netlist. Equivalence of the final
       netlist with the derivative's synthesis, scan held off.
   * - F2
     - The held-output-bank case holds the intake before block first + 6,
       which with three lanes returns to the held lane. With four it lands in
       lane L + 2, which always has a free bank, so ``in_ready`` is 1 whatever
       lane L does, and a mutant that holds lane L's bank release while its
       output is stalled survives. The descriptor race needs the three-lane
       block order to keep the target lane's first block in the port queue,
       and its ten blocks per race reach only two of four lanes.
     - serious
     - A bench patch of the derivative scales those block counts and offsets
       with the lane count, gives exactly the locked sequences at three lanes,
       and removes or relaxes no check. Its probe build counts every case
       reached in every lane.
     - Probe build of the derivative's bench at four lanes. The hand-made
       bank-release mutant, caught at four lanes.
   * - F3
     - A release run that signs off only the new level breaks the rule that
       one clean rebuild signs off every level. Serially, three levels took
       4 h 16 min and the derivative adds two runs of about 45 minutes.
     - serious
     - ``make signoff`` builds and signs off all four levels in one clone at
       one commit, two sign-off runs at a time at pinned core counts, with
       the later flows started during the first sign-off.
     - Release run of release 1.3 and its record (start, end and the eight
       verdicts).
   * - F4
     - A core ratio held to 1.600 within 0.005 fails on row rounding. 17,042
       um2 at 52% gives a height of 143.12 um, rounded up to 531 rows (143.37
       um), and a width of 228.6 um, a ratio of 1.5945. Release 1.0's core
       came out at 1.5935 by the same rule.
     - minor
     - The derivative keeps release 1.0's tolerances: starting utilization
       52% within 0.5 points and core ratio 1.6 within 0.02.
     - Target and floorplan checks of the derivative.
   * - F5
     - The drop argument assumed the same power per bump, but a 5 x 3 grid of
       bumps on the 50 um pitch fits both 200.5 x 126.6 and 231 x 145 um, so
       each bump carries about 31% more current (61 to 80 mW over 15 bumps).
     - minor
     - The plan argues from power per area (2.38 against 2.41 mW per 1,000
       um2) and from the outer bump columns moving inside the die, and bounds
       the VSS drop at about 1.9% if it scaled with current per bump, under
       2.4%.
     - Sign-off drop of both derivative variants and the drop maps.
   * - F6
     - The derivative's outline is not a goal in the locked limits, where
       release 1.0's outline joined them at RTL freeze as a die-area goal.
     - minor
     - Not taken. The outline is set by the derivative's own first synthesis,
       and a goal guessed before it would be too tight or too loose. The
       project's utilization and ratio checks hold the outline at release
       1.0's tolerances.
     - Target and floorplan checks of the derivative.

The reviewer also checked, and found sound, about 74,000 synthesized and
84,000 final cells under the 100,000 ceiling, about 14,700 flops, a core of
about 229 x 143 um, the centre band and pin pitches, the array rate of about
867 samples per 1,000 cycles, the codestream port's load, the 2-bit
``out_lane`` and the power of both workloads.

Release 1.4 change
------------------

The spare-cell base and the metal-only ECO were reviewed in the same way by a
reviewer given the requirements, the release 1.4 plan, the derivative's plan
and the project's RTL, flow, sign-off configuration, run records and the
sign-off command's notes. The specification's section on release 1.4 carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``idle`` defined as "no partly taken block" never reads 1 once
       ``hold`` lands in mid-block: written at beat 100, as the bench's hold
       case does, it leaves the rest of the block at the port for as long as
       ``hold`` is 1, and in dense traffic about one ``hold`` write in five
       lands in mid-block. After a last beat, the intake's count is back at 0
       two cycles later but the lane's busy bit reaches the core registers
       four cycles later, so ``idle`` read 1 for about four cycles with a
       block in flight.
     - serious
     - ``idle`` covers every block taken in full: the intake's hand-off to
       the lanes, the lanes and the output queue, from the cycle after the
       last beat is taken until the block's last beat leaves the port. A
       partly taken block does not hold it at 0.
     - The ECO bench's drain case (``hold`` at beat 100) and its reads right
       after a last beat. Hand-made mutant "idle ignores a block on its way
       to its lane", caught.
   * - M2
     - Stopping ``clk`` after ``idle``, as first planned, blocks the ring and
       the feedthrough. With ``clk`` stopped, a ring access to a core register
       waits in the node for the core's acknowledge, the node drops the
       frames that follow, so every node on the ring is cut off, and
       ``rst_n`` cannot free it because it is synchronized on ``clk``. Both
       feedthrough stages run on ``clk`` too.
     - serious
     - ``idle`` serves to drain the block before a reset of the core domain or
       a change of source. ``clk`` keeps running, and the interface says why
       ``idle`` gives no permission to stop it.
     - Interface and integration notes. The ECO bench's drain case.
   * - M3
     - The ECO's net count was too low, and a plain incremental route moves
       clock trunks and untouched nets. ``idle`` needs an AND of many terms
       from two-input spare gates, plus the tie nets that lose loads, well
       over the 20 nets first planned. A plain detailed route also moves
       neighbours and clock trunks (release 1.1's ECO rerouted 491 nets),
       which changes every mask to M7 and shifts FF hold (+16.0 ps) and the
       port-register spread (16.2 of 30 ps), which a metal-only ECO cannot
       mend.
     - serious
     - Routing holds every other wire: unchanged nets are made special with
       their own shapes, only the changed nets are routed, and their wiring
       is spliced into the patched DEF. The clock nets' wires must be equal
       from start to end. The net count comes from the gate-level mapping,
       tie nets included, and the goal allows at most 60.
     - ``nets_rerouted`` goal of the ECO level. Wire comparison of the clock
       nets and of every unchanged net. List of changed masks.
   * - M4
     - Spares kept ``dont_touch`` in the database cannot be reconnected. The
       layout tool refuses to connect or disconnect a pin of a ``dont_touch``
       instance, and the flag must be stored in the database to protect the
       spares from repair in later sessions, so the ECO's first reconnection
       stops.
     - serious
     - The ECO clears ``dont_touch`` on exactly the spares it takes. A count
       of the spares by island and kind on the base's final DEF shows that
       repair kept every one.
     - Spare count of the base. The ECO stage's log of the spares taken.
   * - M5
     - The island count was low. The four macro rows with their clearances
       and the 16 um feedthrough column leave about 20,500 um2, which gives
       about 23 islands on a 30 um grid and about 12 in the closer zones, so
       about 35 islands and 700 cells, not 28 and 560.
     - minor
     - About 35 islands and 700 cells (0.9% of the cells, about 1% of the
       cell area). The specification derives the grid from the final core.
     - Spare count of the base. Target checks of the derivative.
   * - M6
     - The output-queue mutant is invisible without a stall. With
       ``out_ready`` at 1 the queue empties on the edge at which the last
       busy bit falls, so an ``idle`` that ignores the queue reads the same
       unless a ``STATUS`` read arrives while the packetizer stalls the final
       beat.
     - minor
     - The drain case stalls the last block's final beat with ``out_ready``
       at 0 while it polls ``idle``.
     - Hand-made mutant "idle ignores the output queue", caught.
   * - M7
     - The revision bit has no net of its own. ``ID`` bit 1 is a constant
       folded into the ring node's read-data register, and frames that pass
       the node or return to it load the same register, so gates qualified by
       address 0x00 alone would also change another node's ``ID`` read that
       passes through.
     - minor
     - The new gates are qualified by the node's own local-read select.
     - The ECO bench's ``ID`` reads, its check that other nodes' ``ID``
       frames pass the node unchanged, and the ring runs of the locked bench.
   * - M8
     - The release run's memory and CI's time were not planned. Run 15
       peaked at 44.4 of 47 GB when the derivative's pair (about 36 GB)
       started beside other checks, and the fifth pair is of the same size.
       CI's one timed trial took 1,851 s against the 20 minutes aimed at,
       and the ECO level adds another four-lane synthesis and early
       sign-off.
     - minor
     - Nothing runs beside a four-lane sign-off pair past about 42 GB, and
       the release record gives the peak memory. The ECO level's CI steps go
       where they do not lengthen the longest lane, and CI is timed once
       with nothing else running.
     - Release record of release 1.4. CI's timed run.

The reviewer also checked, and found sound, the longest new path of about
124 um (about 100 ps of wire) at 1.176 ns, the spares' share of the area and
the unchanged starting utilization, and a release run of about 4 h 50 min
for five levels.
