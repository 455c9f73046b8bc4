# Hold ECO on the routed block, timed in both sign-off modes at the slow and fast corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $detail_route_db
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# Modes and scenes
# The layout constraints give each port only its own mode's clock, so hold repair
# before this stage never saw the functional ports against the scan clocks or the scan
# ports against clk. Here every path is timed as sign-off times it.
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

repair_routed_timing -hold_margin $hold_margin -setup_margin 0 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_end_iteration]
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes after

save_stage $eco_db
