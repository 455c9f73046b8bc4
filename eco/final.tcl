# Release 1.1 ECO, last stage: fillers, supply connections, and the views for sign-off

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(ECO_LAYOUT_DIR)
open_corner_stage $eco_build/3_repair.odb
read_built_constraints

filler_placement $filler_cells
global_connect
check_placement

save_stage $eco_build/final.odb
write_verilog $eco_build/final.v
