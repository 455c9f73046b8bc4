date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,notes
2026-12-20,c7e23f4,detail_route,+59.6 (global route),0,+15.0 (global route),0,146 (router),9335,run 1: macro clocks on register leaves; plane file pins off the M5 track offset
2026-12-20,7c1fa64,signoff,+75.4,0,+4.4,0,1 (V0.M1.AUX.3),9223,run 2: first sign-off; M1 router wire at a cell pin; crossings and power workload not yet configured
2026-12-20,7c1fa64 with a 25 ps hold margin,gds,+49.2 (global route),0,+25.0 (global route),0,0 (router),9691,run 3: 8181 hold buffers behind the tree against 1988; margin back to 15 ps
2026-12-20,13e5b25,signoff,+76.4,0,+3.6,0,0,9223,run 4: SIGNOFF PASS for the functional peak (drop VDD 1.24% and VSS 1.47%); shift variant failed rtl alone as the intake RTL changed after synthesis (drop 0.74% and 0.73%)
2026-12-20,673c8a1 (RTL 1340ba7),signoff,+73.3,0,+0.6,0,0,9233,run 5: layout rebuilt on the new intake RTL; SIGNOFF PASS for both variants (drop VDD 1.23% and VSS 1.47% functional; 0.74% and 0.73% shift); hold 0.6 ps at ring_in_valid in shift at FF
2026-12-20,673c8a1 with port budgets of both modes in the flow SDC,global_route,+16.8 (global route),0,+15.0 (global route),0,not routed,9205 (after the tree),trial of run 5: port hold 26.0 ps on ring_in_valid by estimate against 16.6; setup fell after the repair at global route; not adopted
2026-12-20,26faaba (clean checkout; RTL 1340ba7),signoff,+73.3,0,+0.6,0,0,9233,run 6: release run of make signoff; 28 checks passed in each variant and record failed against the rows committed at that commit; figures equal to run 5
2026-12-20,202af28 (RTL 8ca1393),signoff,+78.6,0,+16.4,0,0,9279.5,"run 7: hold ECO in both modes, macro clocks to their lane, side pins on the open spans, third byte-out removed; func SIGNOFF PASS; shift failed exceptions alone (reason two lines above the reset exceptions, mended in 8115fa2); drop VDD 1.23% and VSS 1.47% functional, 0.74% and 0.73% shift"
2026-12-20,fef3623 (clean checkout; release 1.0),signoff,+78.6,0,+16.4,0,0,9279.4,"run 8: release run of make signoff with --release; SIGNOFF PASS for both variants (29 passed each, record included); drop VDD 1.23% and VSS 1.47% functional, 0.74% and 0.73% shift; hand-off views and view check pass"
2026-12-20,a4fd3c1 (working build; ECO on release 1.0's final database),signoff,+39.6,0,+16.4,0,0,9325.1,"run 9: release 1.1 ECO (BYTES_OUT); adder -182 ps mended by sizing and SLVT; stitch kept release 1.0's delay cells on links; hold repaired only under the margin; escaped names for parasitics; SIGNOFF PASS for both ECO variants with --record; 307 cells added, none moved or removed, 491 nets routed again"
2026-12-20,a4fd3c1 (clean clone; release 1.1; release 1.0's level signed off in it at 78526a5),signoff,+39.6,0,+16.4,0,0,9325.1,"run 10: release run of make signoff with --release for both levels; SIGNOFF PASS for crux_ebc-func, crux_ebc-shift (29 passed each), crux_ebc_eco1-func and crux_ebc_eco1-shift (30 passed each, record included); ECO final DEF identical to run 9; flush, reset check and targets pass on both final netlists; ECO hand-off views and view check pass"
2026-12-20,5b72630 (working build; the 1 GHz grade),signoff,+37.2,0,+16.1,0,0,9398.7,"run 11: crux_ebc_1ghz from synthesis at 1,000 ps in release 1.0's outline; placed +12.0 ps, global route without overflow; hold stage with OpenROAD's commands added 1,135 cells; SIGNOFF PASS for both grade variants with --record (power 71.7 and 38.9 mW, drop VDD 1.44% and VSS 1.73% functional, 0.83% and 0.80% shift); chains 354 and 355; release 1.0's final DEF unchanged by the hook, release 1.1's by the removed loop; grade view check fails on the out_ready falling hold arc"
2026-12-21,c135dc7 (clean clone; release 1.2),signoff,+37.2,0,+16.1,0,0,9398.7,"run 12: release run of make signoff with --release for all three levels from one clean clone; SIGNOFF PASS for crux_ebc-func and -shift (29 passed each), crux_ebc_eco1-func and -shift and crux_ebc_1ghz-func and -shift (30 passed each, record included); final DEFs equal to the working build's; flush, reset check and targets pass on every final netlist; views of release 1.0 and 1.1 pass, the grade's fail on the out_ready falling hold arc"
2026-12-21,06c327e (working build; the four-lane derivative),signoff,+86.1,0,+16.0,0,0,12006.5,"run 14: crux_ebc_4lane from its own synthesis (71,708 cells) in a new outline of 229.014 x 144.450 um; lanes held in their quadrants by regions during global placement; placed +80.1 ps, global route without overflow; hold stage with OpenROAD's commands added 1,250 cells; SIGNOFF PASS for both variants with --record (80.6 and 48.2 mW, drop VDD 1.57% and VSS 1.34% functional, 0.94% and 0.66% shift); chains 459 and 460; view check passes"
2026-12-21,0b85588 (clean clone; release 1.3),signoff,+86.1,0,+16.0,0,0,12006.5,"run 15: release run of make signoff with --release for all four levels from one clean clone, sign-off pairs one after another with flows and views beside them; SIGNOFF PASS for crux_ebc-func and -shift and crux_ebc_4lane-func and -shift (29 passed each), crux_ebc_eco1-func and -shift and crux_ebc_1ghz-func and -shift (30 passed each), record included; final DEFs equal to the working build's; flush, reset check and targets pass on every final netlist; views of every level pass, the grade's included"
2026-12-21,"70ea23c (working build; the derivative with spare cells, first build)",signoff,+47.6,0,+15.9,0,0,12111.6,"run 17, first build: 693 spares in 33 islands made after the scan stitch; SIGNOFF PASS for both variants, but the setup repair behind the tree resized 11,201 cells of paths that met and setup fell from +86.1 to +47.6 ps; not kept"
2026-12-21,75a48a0 (working build; the derivative with spare cells),signoff,+77.0,0,+14.6,0,0,12119.7,"run 17: the same base with the setup repair held to failing paths; SIGNOFF PASS for both variants with --record (80.7 and 48.3 mW, drop VDD 1.57% and VSS 1.34% functional, 0.94% and 0.66% shift); 693 of 693 spares on the final DEF; chains 459 and 460; floorplan database and the three-lane levels' final DEFs byte for byte release 1.3's; view check passes"
2026-12-21,ed400f1 (working build; metal-only ECO on the spare base),signoff,+77.0,0,+14.8,0,0,12119.7,"run 18: crux_ebc_4lane_eco1: STATUS.idle and ID revision 0x02 from 20 spares on 10 islands, 56 nets routed again on M2 and M3 with every other wire held; SIGNOFF PASS for both variants with --record, frozen ports, pins, pin order, outline, clock tree, placement, base layers, M8, V8 and M9 with 0 changes, goals 0 cells added, removed, moved or resized and 56 of 60 nets; clock nets' wires equal to the base's; 12 masks differ (M2 to M7, V1 to V6); the functional run of the pair stopped without a verdict and was run again alone"
2026-12-21,8cfa44c (clean clone; release 1.4),signoff,+77.0,0,+14.6,0,0,12119.7,"run 20: release run of make signoff with --release for all five levels from one clean clone; SIGNOFF PASS for crux_ebc-func and -shift (28 passed each; lock not applicable, passed alone afterwards), crux_ebc_eco1-func and -shift (29; the same), crux_ebc_1ghz-func and -shift (30), crux_ebc_4lane-func and -shift (29) and crux_ebc_4lane_eco1-func and -shift (30), record included; the derivative's functional run was stopped by the kernel for memory when both four-lane runs started together (47.9 GB) and was made again by hand in the same clone; final DEFs equal to the working build's; flush, reset check, targets and every level's other checks pass; views of every level pass; figures above are the base with spares"
2026-12-22,16f9e16 (clean clone; release 1.4),signoff,+77.0,0,+14.6,0,0,12119.7,"run 21: release run of make signoff with --release for all five levels from one clean clone, the four-lane runs one at a time; SIGNOFF PASS for all ten variants (crux_ebc 29 each, crux_ebc_eco1 30, crux_ebc_1ghz 30, crux_ebc_4lane 29, crux_ebc_4lane_eco1 30), record included; the kernel stopped crux_ebc_eco1-shift for memory at 00:02 (48.0 GB) and one make call in the same clone made it again; every report figure equal to run 20's; final DEFs equal to the working build's; 23:01 to 04:07, make exit 0; figures above are the base with spares"
2026-12-22,7858d62 (working build; port reset mend; release 1.1 ECO and views made again after 309e1c1 and fcc3e54),signoff,+47.9,0,+16.1,0,0,9302.3,"run 23: every level laid out again from the mended RTL (commit facaa8e) in an empty working build; make signoff with --record: SIGNOFF PASS for crux_ebc (28 each), crux_ebc_eco1 (29 each, made again after its repair stage moved one cell of release 1.0), crux_ebc_1ghz (29), crux_ebc_4lane (28) and crux_ebc_4lane_eco1 (29); flush, reset check, targets and other checks pass; views of every level pass (1.0 and 1.1 made again with the model hook); record renewed, release bars not applied; figures above are release 1.0's"
2026-12-22,6b39439 (clean clone; release run of the mended levels; first attempt),signoff,+47.9,0,+16.1,0,0,9302.3,"run 24, first attempt: make signoff with --release from a clean clone stopped at the release 1.1 ECO level with 'No rule to make target build/layout/12_final.def' (a prerequisite that commit 309e1c1 added and that only an existing build held); release 1.0's pair SIGNOFF PASS (29 each), its flush, reset check, 6 of 6 targets and views passed; the grade's and four-lane levels' sign-off runs never started; make exit 2; figures above are release 1.0's"
2026-12-22,205aa07 (clean clone; release run of the mended levels),signoff,+47.9,0,+16.1,0,0,9302.3,"run 24: release run of make signoff with --release for all five levels from one clean clone in one make call, with the feed points written from each level's final DEF; SIGNOFF PASS for crux_ebc (29 each), crux_ebc_eco1 (30), crux_ebc_1ghz (30), crux_ebc_4lane (29) and crux_ebc_4lane_eco1 (30), record included; flush, reset check, targets, other checks and views of every level pass; final DEFs byte for byte run 23's, every report figure equal to run 23's but the drop (derivative VDD 1.65% functional against 1.61%); 22:37 to 01:32, make exit 0; figures above are release 1.0's"
