# Layout settings of crux_ebc, by stage

# Paths
set design crux_ebc
set platform $::env(PLATFORM_DIR)
set build $::env(LAYOUT_DIR)
set constraints $::env(FLOW_SDC)
set mode_constraints [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
set threads $::env(THREADS)

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef]
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
set macro_libs $::env(MACRO_LIBS)
set rc_file $platform/setRC.tcl

# Floorplan
set utilization 0.52
set width_to_height 1.6
set core_margin 1.08
set site asap7sc7p5t
set macro_pin_clearance 5.0
set centre_band_min 60.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_macro_halo 1.0
# A grade that keeps another level's outline takes die, core, rows and pins from its DEF.
set outline_def ""

# Routing layers
# Signals stay on M1 to M7. M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
# The detailed router starts at M2 too. Its own M1 wires at cell pins broke the kit's
# rule that a V0 be exactly as wide as the M1 over it (V0.M1.AUX.3).
set signal_layer_bottom M2
set signal_layer_top M7

# Pins
set side_pin_layer M4
set side_pin_pitch_min 0.192
set side_pin_clearance 2.0
set edge_pin_layer M5
set feedthrough_pin_pitch 0.24

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 6.4 offset 1.0}
set m9_strap {width 1.6 spacing 1.6 pitch 6.4 offset 1.0}
set macro_strap {width 0.12 spacing 0.24 pitch 2.16 offset 0.5}

# Scan
set scan_groups 4
set chains_per_group 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_list $build/scan_chains.txt

# Placement
set place_density 0.62
set detail_max_displacement 40
# Lane regions for global placement, as the channel widths left between them (um): one
# down the centre and one across the middle. Empty for no regions.
set lane_channels {}

# Clock tree
# Clock wires are estimated as M5, where the tree is routed, not with the platform's
# mean of 51 ohm/um. The registers on port paths must sit within 30 ps of their mean
# arrival, so the tree's skew is bounded well under the 80 ps target.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_sink_slew 60
set clock_sink_cluster 24
set macro_clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Timing repair after the tree
# The lane buffers and plane files ask 50 ps of hold on every input. The margin covers
# the step from estimated to extracted wires.
set setup_margin 10
set hold_margin 15
set hold_buffer_share 30

# Hold stage on the routed block
# A routed repair of the layout tool, where tools/ gives one, else OpenROAD's repair with
# an incremental route.
set routed_repair_hook [expr {[info exists ::env(ROUTED_REPAIR_HOOK)] ? $::env(ROUTED_REPAIR_HOOK) : ""}]

# Routing
# M2 and M3 carry most local wiring, so the global router keeps a share of them back
# for pin access.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_end_iteration 64

# Final
# Plain fillers only: decap cells added after routing can break spacing to the wires.
# Each flavour needs its own, to continue the implant of its neighbours.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform/KLayout/asap7.lyt

# Settings of a speed grade, which override those above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}

# Stage files
set floorplan_db $build/1_floorplan.odb
set grid_db $build/2_grid.odb
set scan_swap_db $build/3_scan_swap.odb
set global_place_db $build/4_global_place.odb
set scan_stitch_db $build/5_scan_stitch.odb
set detail_place_db $build/6_detail_place.odb
set clock_tree_db $build/7_clock_tree.odb
set repair_db $build/8_repair_timing.odb
set global_route_db $build/9_global_route.odb
set detail_route_db $build/10_detail_route.odb
set eco_db $build/11_eco.odb
set final_db $build/12_final.odb

# Common set-up of every stage
proc load_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {db} {
  set_thread_count $::threads
  load_libraries
  read_db $db
  read_sdc $::constraints
  source $::rc_file
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# From the clock tree on, stages time the slow corner for setup and the fast one for hold.
proc open_corner_stage {db} {
  set_thread_count $::threads
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $db
  source $::rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::constraints
  set_propagated_clock [all_clocks]
}

proc save_stage {db} {
  write_db $db
  write_def [file rootname $db].def
}
