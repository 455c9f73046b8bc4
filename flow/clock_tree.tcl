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

set count 0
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
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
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
  puts [format "clock tree: %s on clkbuf_macro_%d, a copy of %s (%s) %.1f um away" [plain $macro] $count \
    [plain [$best getName]] [[$best getMaster] getName] [expr {$best_distance / 1000.0}]]
  incr count
}
global_connect

# Placement of the new buffers
detailed_placement -max_displacement $detail_max_displacement
check_placement

read_built_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $clock_tree_db
