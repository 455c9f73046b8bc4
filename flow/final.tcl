# Final database: fillers, supply connections, and the views for sign-off and hand-off

source [file join [file dirname [info script]] settings.tcl]
open_corner_stage $eco_db
read_built_constraints

filler_placement $filler_cells
global_connect
check_placement

save_stage $final_db
write_verilog [file rootname $final_db].v
