# Release 1.1 ECO, third stage: setup and hold in both sign-off modes at the slow and fast
# corners, with the flow's margins, repaired on the routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(ECO_LAYOUT_DIR)
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(PROBE_DB)
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# Modes and scenes, as the release's hold stage times them
set ::clock_tree_built 1
foreach {mode sdc} $mode_constraints {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach {mode sdc} $mode_constraints {
  define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
}

proc report_scenes {when} {
  foreach {mode sdc} $::mode_constraints {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "eco %s: %-10s setup %7.1f ps  hold %7.1f ps" $when $scene \
        [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
    }
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes before
set path [lindex [find_timing_paths -path_delay min -scene shift_fast -group_path_count 500 -sort_by_slack -slack_max 0] 0]
set end [get_property $path endpoint]
set start [get_property $path startpoint]
puts "worst: [get_full_name $start] -> [get_full_name $end]"
report_checks -path_delay min -scene shift_fast -through $end -fields {fanout cap slew} -digits 1 -path_delay min
