# Port buffers, electrical repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
# A level with spare cells starts from the stage that made them, as PLACE_INPUT_DB names it.
if {[info exists ::env(PLACE_INPUT_DB)] && $::env(PLACE_INPUT_DB) ne ""} {
  open_stage $::env(PLACE_INPUT_DB)
} else {
  open_stage $scan_stitch_db
}
set_dont_use $::env(DONT_USE)


buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $detail_place_db
