# Release 1.1 ECO, third stage: setup and hold in both sign-off modes at the slow and fast
# corners, with the flow's margins, repaired on the routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(ECO_LAYOUT_DIR)
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $eco_build/2_route.odb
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





# Repair
# Cells that were there before keep their places: only new and resized cells are
# legalized, and only the nets that change are routed again.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Release 1.0's cells, by name as its final DEF lists them, are locked through the repair
# too: the repair legalizes the cells that it resizes, and would otherwise push a cell of
# release 1.0 aside to make room for a larger ECO gate.
proc plain {name} {
  string map {\\ ""} $name
}
set release_cells [dict create]
set def [open $build/12_final.def]
set in_components 0
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {!$in_components} continue
  if {[regexp {^END COMPONENTS} $line]} break
  if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set release_cells [plain $name] 1 }
}
close $def
set release_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $release_cells [plain [$inst getName]]]} continue
  $inst setPlacementStatus LOCKED
  lappend release_locked $inst
}
puts "eco: [llength $release_locked] of release 1.0's [dict size $release_cells] cells locked through the repair"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired where it is under the margin. Called with nothing under it, the repair
# still pads every endpoint that it finds narrow, release 1.0's paths among them.
set worst_hold [tcl::mathfunc::min {*}[lmap {mode sdc} $mode_constraints {
  tcl::mathfunc::min [worst_slack -scene ${mode}_slow -min] [worst_slack -scene ${mode}_fast -min]
}]]
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
} else {
  puts [format "eco: hold %.1f ps at worst, over the margin of %s ps: no hold repair" $worst_hold $hold_margin]
}

foreach inst $release_locked { $inst setPlacementStatus PLACED }
set locked {}
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters [$inst getName]]} continue
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco: resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect
puts "eco: $resized cells resized, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added by the repair"
global_route -end_incremental -verbose

detailed_route -output_drc $eco_build/repair_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_end_iteration -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes after

save_stage $eco_build/3_repair.odb
