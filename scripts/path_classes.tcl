# Worst setup slack at SS by path class, on a routed database with extracted wires

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
load_libraries
read_db $::env(REPORT_DB)
source $rc_file
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set label $::env(REPORT_LABEL)
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts [format "path classes %s: all %.1f ps from %s to %s" $label [sta::time_sta_ui [$path slack]] \
  [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
foreach {class cells} {
  "MQ context loop" *_engine.u_interval.*
  "column step" *u_context.*
  "C, CT and byte-out loop" *_engine.u_byte_out.*
  "byte counter" u_registers.bytes_out*
  "byte counter's event stages" {u_registers.sent_seen* u_registers.length_seen*}
} {
  set ends [get_pins -quiet [lmap pattern $cells { string cat $pattern /D }]]
  if {![llength $ends]} {
    puts "path classes $label: $class has no registers"
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $ends -sort_by_slack -group_path_count 1] 0]
  puts [format "path classes %s: %s %.1f ps to %s" $label $class [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path endpoint]]]
}

source [file join [file dirname [info script]] .. flow unit_paths.tcl]
foreach {class path} [unit_paths] {
  puts [format "path classes %s: %s %.1f ps to %s" $label $class [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path endpoint]]]
}
