# Global route, with a repair of setup and hold on the routed estimates

source [file join [file dirname [info script]] settings.tcl]
open_corner_stage $repair_db
read_built_constraints
set_dont_use $::env(DONT_USE)

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -congestion_report_file $build/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Buffers from this repair are placed and their nets routed again incrementally. Setup
# repair touches failing paths alone, through the hook that FEW_CELLS_HOOK names: sizing
# every cell at once here gave met slack away for area (63.8 to 17.7 ps of setup in one run).
set setup_options {}
source $::env(FEW_CELLS_HOOK)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental -verbose -congestion_report_file $build/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $global_route_db
