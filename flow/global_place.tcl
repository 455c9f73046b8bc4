# Global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage $scan_swap_db
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $global_place_db
