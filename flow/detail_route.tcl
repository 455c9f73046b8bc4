# Detailed route

source [file join [file dirname [info script]] settings.tcl]
open_corner_stage $global_route_db
read_built_constraints

detailed_route -output_drc $build/route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_end_iteration -verbose 1

save_stage $detail_route_db
