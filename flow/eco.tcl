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

if {$routed_repair_hook ne ""} {
  source $routed_repair_hook
} else {
  # Repair in every scene, then route the changed nets again. Cells that were there
  # before keep their places, so only new and resized cells are legalized.
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters [$inst getName]]} continue
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added by the repair"
  global_route -end_incremental -verbose

  detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_end_iteration -verbose 1
}
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes after

save_stage $eco_db
