# Layout settings of crux_ebc, by stage

# Paths
set design crux_ebc
set platform $::env(PLATFORM_DIR)
set build $::env(LAYOUT_DIR)
set constraints $::env(FLOW_SDC)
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

# Routing layers
# Signals stay on M1 to M7. M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set signal_layer_bottom M1
set signal_layer_top M7

# Pins
set side_pin_layer M4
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

# Stage files
set floorplan_db $build/1_floorplan.odb
set grid_db $build/2_grid.odb
set scan_swap_db $build/3_scan_swap.odb
set global_place_db $build/4_global_place.odb
set scan_stitch_db $build/5_scan_stitch.odb
set detail_place_db $build/6_detail_place.odb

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

proc save_stage {db} {
  write_db $db
  write_def [file rootname $db].def
}
