# Timing of a placed stage under one set of constraints, at the slow corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
load_libraries
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $rc_file
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report

# One-cycle loops: MQ context and interval, column step, C register and byte-out
foreach {loop cells} {
  "MQ context loop" *_engine.u_interval.*
  "column step" *u_context.*
  "C, CT and byte-out loop" *_engine.u_byte_out.*
} {
  set ends [get_cells -quiet $cells]
  if {![llength $ends]} continue
  set path [lindex [find_timing_paths -path_delay max -to $ends -sort_by_slack -group_path_count 1] 0]
  puts [format "timing %s: %s slack %.1f ps" $mode $loop [sta::time_sta_ui [$path slack]]]
  set handle [open $report a]
  puts $handle "\n$loop"
  close $handle
  report_checks -path_delay max -to $ends -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max >> $report
report_tns >> $report


# Paths between units, which grow with the outline
source [file join [file dirname [info script]] unit_paths.tcl]
foreach {label path} [unit_paths] {
  puts [format "timing %s: %s slack %.1f ps to %s" $mode $label [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
}
