# Layout settings of the four-lane derivative, over those of flow/settings.tcl

# Floorplan
# A new outline from the derivative's synthesis at the starting utilization and ratio of
# flow/settings.tcl. Each lane's row of macros stands at the outer end of its quadrant.
set outline_def ""

# Hold stage
# OpenROAD's repair in every scene, with an incremental route.
set routed_repair_hook ""

# Placement
# A centre channel of 16 um for the feedthrough's flops under their pins, and a middle
# one of 12 um for the intake and output assembler at the side spans.
set lane_channels {16.0 12.0}

# The setup repair behind the clock tree resizes only cells of failing paths. With the
# spare cells its sizing pass otherwise resized 11,201 cells of paths that met, 7,750 of
# them to other thresholds, and setup at sign-off fell from +86.1 to +47.6 ps.
set repair_few_cells 1

# Spare cells
# Islands on a coarse grid over the standard-cell area, and on a finer one around the
# units where changes of function land. Each island holds the mix below (kind, master,
# count). Inputs of the kinds in spare_tied_high go to the island's tie-high cell, all
# other inputs, the flops' clocks included, to its tie-low cell. The kit has no 2-to-1
# multiplexer, so an AO22 with one of the inverters stands in for one.
set spare_pitch 30.0
set spare_zone_pitch 15.0
set spare_zone_margin 5.0
set spare_zone_units {u_registers u_ring_node u_intake u_output}
set spare_island_rows 4
set spare_search 3.0
set spare_mix {
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 2
  or2 OR2x2_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 2
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tied_high {nand2 and2 aoi22 ao22}
set spare_cells_db $build/5_spare_cells.odb
set spare_list $build/spare_cells.txt
