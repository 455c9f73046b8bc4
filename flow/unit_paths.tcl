# Worst setup path of each class of paths between units, for the timing reports

proc unit_paths {} {
  set found {}
  foreach {label from to} {
    "intake to lanes 1 and 3" {u_intake.*} {g_lane?1?.* g_lane?3?.*}
    "lanes 0 and 2 to the output assembler" {g_lane?0?.* g_lane?2?.*} {u_output.*}
    "lanes 1 and 3 to the output assembler" {g_lane?1?.* g_lane?3?.*} {u_output.*}
    "output assembler to lanes" {u_output.*} {g_lane*}
    "registers and ring to lanes" {u_registers.* u_ring_node.*} {g_lane*}
    "lanes to registers and ring" {g_lane*} {u_registers.* u_ring_node.*}
    "output assembler" {u_output.*} {u_output.*}
    "feedthrough" {u_feedthrough.*} {u_feedthrough.*}
    "intake ports" {in_valid in_last in_band* in_data*} {*}
    "codestream ports" {*} {out_valid out_last out_data* out_lane* out_plane* out_pass* out_length*}
  } {
    set starts [concat [get_cells -quiet $from] [get_ports -quiet $from]]
    set ends [concat [get_cells -quiet $to] [get_ports -quiet $to]]
    if {![llength $starts] || ![llength $ends]} continue
    set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} continue
    lappend found $label $path
  }
  return $found
}
