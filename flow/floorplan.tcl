# Floorplan: outline, macros, pins and taps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
# The core holds the netlist's standard cells and the macros at the starting utilization,
# with width and height in the ratio of the plan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_master NULL
if {$site_master eq "NULL"} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
  }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]

# Release 1.0's outline, or a new one from the netlist
proc read_outline {def_file} {
  set die {}
  set rows {}
  set pins {}
  set name ""
  set stream [open $def_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)} $line -> x y count step]} {
      lappend rows [list $x $y [expr {$x + $count * $step}]]
    } elseif {[regexp {^\s+- (\S+) \+ NET \S+ (\+ SPECIAL )?} $line -> pin special]} {
      set name [expr {$special eq "" ? $pin : ""}]
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      dict set pins $name shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$name ne "" && [regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
      lassign [dict get $pins $name shape] layer x0 y0 x1 y1
      dict set pins $name box [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  close $stream
  return [list $die $rows $pins]
}

if {$outline_def ne ""} {
  lassign [read_outline $outline_def] die_box rows reference_pins
  set row_height_dbu [$site_master getHeight]
  set core_box [list [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] \
    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
    [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]] \
    [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]] + $row_height_dbu}]]
  lassign [lmap value $die_box { expr {$value / double($dbu)} }] die_x0 die_y0 die_x1 die_y1
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  lassign [lmap value $core_box { expr {$value / double($dbu)} }] core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  puts [format "floorplan: outline of %s, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%% (cells %.1f um2, macros %.1f um2)" \
    $outline_def $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]
  initialize_floorplan -site $site \
    -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $width_to_height)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {$core_area / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
}
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros
# Each lane's two buffers and its plane-state file stand in a row against the north or
# south edge at the outer end of its quadrant, pins towards the lane's logic. The plane
# file is the innermost, and every pin edge has the clearance in front of it.
set lane_corner {0 {west north MY} 1 {east north R0} 2 {west south R180} 3 {east south MX}}
set lane_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "floorplan: macro [$inst getName] belongs to no lane"
  }
  set rank [expr {[$master getName] eq "fakeregfile_128x64" ? 1 : 0}]
  dict lappend lane_macros $lane [list $rank [$inst getName] $inst]
}

set macro_rows {}
dict for {lane members} $lane_macros {
  lassign [dict get $lane_corner $lane] side edge orientation
  set along 0.0
  foreach member [lsort -index 0 -integer [lsort -index 1 $members]] {
    set inst [lindex $member 2]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "west"} {
      set x [expr {$core_left + $along}]
    } else {
      # The pin edge of an east macro is moved west onto the same offset from the M5
      # tracks (0.012 + k * 0.048 um) as its mirror on the west side. At the offset that
      # the row gives by itself, wires into the plane file's M4 pins break the end-of-line
      # rules against the macro's own supply pins.
      set unsnapped [expr {$core_right - $along - $width}]
      set x [expr {floor(($unsnapped - 0.032) / 0.048) * 0.048 + 0.032}]
      set along [expr {$along + $unsnapped - $x}]
    }
    if {$edge eq "north"} {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    # Placement puts the M4 pins on tracks, which can push a north macro past the core
    # edge by a fraction of a track. It then goes one track lower.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
    set along [expr {$along + $width + $macro_pin_clearance}]
  }
  dict set macro_rows $lane $along
}

# With three lanes the south-east quadrant holds no macros.
foreach lane {0 1 2 3} {
  if {![dict exists $macro_rows $lane]} { dict set macro_rows $lane 0.0 }
}
set west_row [expr {max([dict get $macro_rows 0], [dict get $macro_rows 2])}]
set east_row [expr {max([dict get $macro_rows 1], [dict get $macro_rows 3])}]
set centre_band [expr {$core_width - $west_row - $east_row}]
puts [format "floorplan: macro rows %.2f um west, %.2f um east, centre band %.2f um" $west_row $east_row $centre_band]
if {$centre_band < $centre_band_min} {
  error "floorplan: the centre band is narrower than $centre_band_min um"
}

# Pins
# West and east pins run top to bottom in the order of the port table, bus bits from 0.
# ft_in and ft_out share x positions, bit 0 westmost, across the centre band.
proc port_bits {names} {
  set all [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set bits {}
  foreach name $names {
    set found {}
    foreach port $all {
      if {$port eq $name || ([regexp {^(.*)\[\d+\]$} $port -> base] && $base eq $name)} {
        lappend found $port
      }
    }
    if {![llength $found]} {
      error "floorplan: no port $name"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# The macro rows stand 1.08 um from the west and east die edges, so a pin behind them
# would be routed along that margin or over the macro. The pins go on the open spans
# between the rows instead, spread evenly over them in the same order.
proc open_spans {side} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [expr {[$die yMax] / double($dbu)}]
  set reach [expr {($::core_margin + 1.0) * $dbu}]
  set margin 4.0
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$side eq "west" && [$box xMin] > [$die xMin] + $reach} continue
    if {$side eq "east" && [$box xMax] < [$die xMax] - $reach} continue
    lappend covered [list [expr {[$box yMin] / double($dbu) - $::side_pin_clearance}] \
      [expr {[$box yMax] / double($dbu) + $::side_pin_clearance}]]
  }
  set spans {}
  set low $margin
  foreach range [lsort -real -index 0 $covered] {
    lassign $range bottom upper
    if {$bottom > $low} { lappend spans [list $low $bottom] }
    set low [expr {max($low, $upper)}]
  }
  if {$top - $margin > $low} { lappend spans [list $low [expr {$top - $margin}]] }
  return [lsort -real -decreasing -index 0 $spans]
}

proc place_side {pins side layer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spans [open_spans $side]
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $pins]
  set pitch [expr {floor($length / $count / 0.048) * 0.048}]
  if {$pitch < $::side_pin_pitch_min} {
    error "floorplan: $count $side pins need [expr {$count * $::side_pin_pitch_min}] um of open edge, $length um are free"
  }
  set x [expr {$side eq "west" ? 0.0 : [$die xMax] / double($dbu)}]
  set placed 0
  foreach span $spans {
    lassign $span bottom upper
    set room [expr {int(floor(($upper - $bottom) / $pitch)) + 1}]
    set y [expr {floor($upper / 0.048) * 0.048}]
    for {set i 0} {$i < $room && $placed < $count} {incr i} {
      place_pin -pin_name [lindex $pins $placed] -layer $layer -location [list $x $y] -force_to_die_boundary
      set y [expr {$y - $pitch}]
      incr placed
    }
  }
  if {$placed < $count} {
    error "floorplan: only $placed of $count $side pins fit the open spans"
  }
  puts [format "floorplan: %d %s pins at %.3f um on %d open spans of %.1f um" $count $side $pitch [llength $spans] $length]
}

set west_pins [port_bits {
  clk rst_n in_valid in_last in_band in_data in_ready
  ring_clk ring_rst_n ring_in_valid ring_in_sof ring_in_data ring_out_valid ring_out_sof ring_out_data
  scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_en test_mode scan_in}]
set east_pins [port_bits {
  out_valid out_last out_data out_lane out_plane out_pass out_length out_ready scan_out}]
place_side $west_pins west $side_pin_layer
place_side $east_pins east $side_pin_layer

set ft_in [port_bits ft_in]
set ft_out [port_bits ft_out]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set span [expr {([llength $ft_in] - 1) * $feedthrough_pin_pitch}]
set x [expr {$core_left + $west_row + ($centre_band - $span) / 2.0}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
foreach north $ft_in south $ft_out {
  place_pin -pin_name $north -layer $edge_pin_layer -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name $south -layer $edge_pin_layer -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + $feedthrough_pin_pitch}]
}

# A kept outline keeps its pins exactly.
if {$outline_def ne ""} {
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $reference_pins $name] || [dict get $reference_pins $name box] ne $shape} {
      lappend moved $name
    }
  }
  if {[llength $moved] || [dict size $reference_pins] != [llength [$block getBTerms]]} {
    error "floorplan: [llength $moved] pins differ from $outline_def, such as [lindex $moved 0]"
  }
  puts "floorplan: [dict size $reference_pins] pins equal to those of $outline_def"
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_macro_halo -halo_width_y $tap_macro_halo

save_stage $floorplan_db
