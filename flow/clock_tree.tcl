# Clock tree: clk and the scan clocks through the four group muxes, ring_clk through its own

source [file join [file dirname [info script]] settings.tcl]
open_corner_stage $detail_place_db
read_sdc $constraints
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

proc plain {name} {
  string map {\\ ""} $name
}

# Macro clock pins
# The tree builder would put the lane buffers and plane files on a macro tree of their
# own and clock them well before their registers. They come off the tree here and are
# hung on their lane's register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off the tree"

# Tree
# One tree for clk below the group muxes, balanced across all four groups. The scan clocks
# and ring_clk reach the same branches through the muxes.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew \
  -sink_clustering_size $clock_sink_cluster -apply_ndr root_only

# Macro clock pins back on the tree
# Each macro gets a buffer of its own, a copy of the nearest leaf buffer of its own branch
# (the group mux net it had) that hangs on the same parent net. The macro then sees the
# arrival of its registers without loading their leaf net.
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name]} continue
      set output [lindex [lmap out [$inst getITerms] { if {![$out isOutputSignal]} continue; set out }] 0]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      set clocks_registers 0
      foreach load [$next getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set clocks_registers 1 }
      }
      if {$clocks_registers} { lappend leaves $inst }
      lappend queue $next
    }
  }
  return $leaves
}

set pins_of {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  dict lappend pins_of [[$iterm getInst] getName] $entry
}

# Arrival of a clock pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "clock tree: no clk arrival at [get_full_name $pin]"
}

set count 0
set macro_buffers {}
dict for {macro entries} $pins_of {
  set inst [$block findInst $macro]
  set iterm [lindex $entries 0 0]
  set root [$block findNet [lindex $entries 0 1]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best NULL
  set best_distance 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock tree: no register leaf below [plain [$root getName]] for [plain $macro]"
  }

  # Taps: the net that feeds the nearest register leaf, and the net one level up
  set parent [[$best findITerm A] getNet]
  set taps [list $parent]
  foreach driver [$parent getITerms] {
    if {![$driver isOutputSignal]} continue
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      lappend taps [$input getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set stage [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_stage_$count"]
  set stage_net [odb::dbNet_create $block "clknet_macro_stage_$count"]
  $stage_net setSigType CLOCK
  [$stage findITerm Y] connect $stage_net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }

  # The buffer goes into the clearance in front of the macro's pin edge.
  set macro_box [$inst getBBox]
  if {abs($x - [$macro_box xMax]) < abs($x - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + 1000}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - 1000 - [[$best getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  $stage setLocation $buffer_x [expr {$y + ($y > [$macro_box yMin] + 5000 ? -2160 : 2160)}]
  $stage setPlacementStatus PLACED
  regexp {g_lane\[(\d+)\]} [plain $macro] -> lane
  dict set macro_buffers $count [list $buffer $taps [lindex $entries 0 0] $lane [plain $macro] $stage $stage_net]
  incr count
}

# Macro buffer and tap by arrival
# A macro's clock pin loads its buffer with 25 fF, as much as a leaf of registers, and the
# copied leaf buffer then reached the lane buffers 15 to 25 ps and the plane files, with two
# pins, 27 to 42 ps after the lane's registers. Each macro takes the buffer size and the tap
# (the leaf's own parent net or the one above it) whose arrival at the slow corner comes
# closest to the mean of its lane's registers.
read_built_constraints
estimate_parasitics -placement
set lane_sum {}
set lane_count {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  if {![regexp {^g_lane\[(\d+)\]\.} [plain [get_full_name $cell]] -> lane]} continue
  if {![dict exists $lane_sum $lane]} { dict set lane_sum $lane 0.0 }
  dict incr lane_count $lane
  dict set lane_sum $lane [expr {[dict get $lane_sum $lane] + [clock_arrival $pin]}]
}

set choices {}
foreach master $macro_clock_buffers {
  foreach level {0 1 2} {
    lappend choices [list $master $level]
  }
}

# Level 2 is the net one level up through a second buffer, as the registers' own
# branch runs.
proc hang_macro {entry master level} {
  lassign $entry buffer taps iterm lane macro stage stage_net
  $buffer swapMaster [[ord::get_db] findMaster $master]
  [$buffer findITerm A] disconnect
  [$stage findITerm A] disconnect
  set tap [lindex $taps [expr {min($level > 0 ? 1 : 0, [llength $taps] - 1)}]]
  if {$level == 2} {
    [$stage findITerm A] connect $tap
    [$buffer findITerm A] connect $stage_net
  } else {
    [$buffer findITerm A] connect $tap
  }
  return $tap
}
set offsets {}
foreach choice $choices {
  lassign $choice master level
  dict for {index entry} $macro_buffers {
    hang_macro $entry $master $level
  }
  estimate_parasitics -placement
  dict for {index entry} $macro_buffers {
    lassign $entry buffer taps iterm lane
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set mean [expr {[dict get $lane_sum $lane] / [dict get $lane_count $lane]}]
    dict set offsets $index $choice [expr {[clock_arrival $pin] - $mean}]
  }
}

dict for {index entry} $macro_buffers {
  lassign $entry buffer taps iterm lane macro
  set chosen ""
  dict for {choice offset} [dict get $offsets $index] {
    if {$chosen eq "" || abs($offset) < abs([dict get $offsets $index $chosen])} {
      set chosen $choice
    }
  }
  lassign $chosen master level
  set tap [hang_macro $entry $master $level]
  lassign $entry buffer taps iterm lane macro stage stage_net
  if {$level < 2} {
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
  puts [format "clock tree: %s on clkbuf_macro_%d, %s%s on %s, %+.1f ps from lane %d's registers" $macro $index \
    $master [expr {$level == 2 ? " behind a second buffer" : ""}] [plain [$tap getName]] \
    [dict get $offsets $index $chosen] $lane]
}
global_connect

# Placement of the new buffers
detailed_placement -max_displacement $detail_max_displacement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $clock_tree_db
