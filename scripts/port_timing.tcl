# Worst setup and hold slack of the port paths by port group, for one mode and one corner,
# on a saved stage (extracted wires if routed, else placement estimates)

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set corner $::env(REPORT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(REPORT_EXTRACT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Port groups
set groups {
  intake {in_valid in_last in_band[*] in_data[*] in_ready}
  codestream {out_ready out_valid out_last out_data[*] out_lane[*] out_plane[*] out_pass[*] out_length[*]}
  ring {ring_in_valid ring_in_sof ring_in_data[*] ring_out_valid ring_out_sof ring_out_data[*]}
  feedthrough {ft_in[*] ft_out[*]}
  scan {scan_in[*] scan_out[*]}
}

proc worst {kind ports} {
  set inputs [get_ports -quiet [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]]
  set outputs [get_ports -quiet [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]]
  set best ""
  set where "-"
  foreach {option objects} [list -from $inputs -to $outputs] {
    if {![llength $objects]} continue
    set paths [find_timing_paths $option $objects -path_delay $kind -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq ""} continue
      if {$best eq "" || $slack < $best} {
        set best $slack
        set point [expr {$option eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
        set where [get_full_name $point]
      }
    }
  }
  if {$best eq ""} { return [list - -] }
  list [format "%.1f" $best] $where
}

set mode $::env(REPORT_MODE)
foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "port timing: no ports in group $group"
  }
  lassign [worst max $ports] setup setup_port
  lassign [worst min $ports] hold hold_port
  puts [format "port timing: %-5s %-4s %-11s setup %8s ps (%s)  hold %8s ps (%s)" $mode $corner_tag $group \
    $setup $setup_port $hold $hold_port]
}
