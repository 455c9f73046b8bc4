# Timing repair behind the clock tree: setup at the slow corner, hold at the fast one

source [file join [file dirname [info script]] settings.tcl]
open_corner_stage $clock_tree_db
read_built_constraints
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement
repair_design
# A level whose settings set repair_few_cells lets the setup repair size only the cells
# of failing paths, through the hook that FEW_CELLS_HOOK names. Its sizing pass otherwise
# also resizes paths that met, for area.
set setup_options {}
set few_cells_hook [expr {[info exists ::env(FEW_CELLS_HOOK)] ? $::env(FEW_CELLS_HOOK) : ""}]
if {[info exists repair_few_cells] && $repair_few_cells && $few_cells_hook ne ""} {
  source $few_cells_hook
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share

detailed_placement -max_displacement $detail_max_displacement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $repair_db
