# Release 1.1 ECO, second stage: detailed routing of the nets that the logic stage touched

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(ECO_LAYOUT_DIR)
open_corner_stage $eco_build/1_logic.odb
read_built_constraints

detailed_route -output_drc $eco_build/route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_end_iteration -verbose 1

save_stage $eco_build/2_route.odb
