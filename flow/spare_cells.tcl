# Spare-cell islands, placed by the stitched design and legalized by detailed placement

source [file join [file dirname [info script]] settings.tcl]
open_stage $scan_stitch_db

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc plain {name} {
  string map {\\ ""} $name
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  format "(%.2f %.2f) to (%.2f %.2f)" {*}[lmap value $box { um $value }]
}

puts [format "spare cells: core %s um" [box_um [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]

# Keep-outs
# Every macro with its pin clearance on all sides, and the feedthrough column down the
# centre channel.
set clearance [expr {round($macro_pin_clearance * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set column_width [expr {round([lindex $lane_channels 0] * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set column [list [expr {$centre_x - $column_width / 2}] [$core yMin] [expr {$centre_x + $column_width / 2}] [$core yMax]]
lappend keepouts $column
puts "spare cells: [expr {[llength $keepouts] - 1}] macros with $macro_pin_clearance um clearance, feedthrough column [box_um $column] um"

# Island footprint
# The mix is laid out in rows of about equal width, centred on the island's spot.
set cells {}
set total_width 0
foreach {kind master count} $spare_mix {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "spare cells: no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind $index $found]
    incr total_width [$found getWidth]
  }
}
set island_width [expr {int(ceil(double($total_width) / $spare_island_rows / $site_width)) * $site_width}]
set island_rows {}
set line {}
set line_width 0
foreach cell $cells {
  set width [[lindex $cell 2] getWidth]
  if {$line_width > 0 && $line_width + $width > $island_width} {
    lappend island_rows $line
    set line {}
    set line_width 0
  }
  lappend line $cell
  incr line_width $width
}
lappend island_rows $line
set footprint_width [tcl::mathfunc::max {*}[lmap line $island_rows {
  tcl::mathop::+ {*}[lmap cell $line { [lindex $cell 2] getWidth }]
}]]
set footprint_height [expr {[llength $island_rows] * $row_height}]
puts [format "spare cells: %d cells an island, %.3f um2, in %d rows of at most %.3f um" [llength $cells] \
  [expr {$total_width * $row_height / double($dbu * $dbu)}] [llength $island_rows] [um $footprint_width]]

# A spot takes an island if the footprint around it stays in the core and clear of every keep-out.
proc free_spot {x y} {
  set half_x [expr {$::footprint_width / 2 + $::site_width}]
  set half_y [expr {$::footprint_height / 2 + $::row_height}]
  if {$x - $half_x < [$::core xMin] || $x + $half_x > [$::core xMax] ||
      $y - $half_y < [$::core yMin] || $y + $half_y > [$::core yMax]} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 0
    }
  }
  return 1
}

# Spots of a lattice of the given pitch, centred on the span from low to high
proc spots {low high pitch count} {
  set middle [expr {($low + $high) / 2.0}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [expr {round($middle + ($index - ($count - 1) / 2.0) * $pitch)}]
  }
  return $result
}

set islands {}

# Grid
# The columns of each half are centred between the core edge and the feedthrough column,
# the rows on the core, as many as the pitch fits to the nearest whole number.
set pitch [expr {$spare_pitch * $dbu}]
set half_width [expr {[lindex $column 0] - [$core xMin]}]
set half_columns [expr {max(1, round($half_width / $pitch))}]
set grid_rows [expr {max(1, round(([$core yMax] - [$core yMin]) / $pitch))}]
set grid_x [concat [spots [$core xMin] [lindex $column 0] $pitch $half_columns] \
  [spots [lindex $column 2] [$core xMax] $pitch $half_columns]]
set grid_y [spots [$core yMin] [$core yMax] $pitch $grid_rows]
puts [format "spare cells: grid of %.1f um, %d columns at x %s um, %d rows at y %s um" $spare_pitch \
  [llength $grid_x] [join [lmap x $grid_x { format %.2f [um $x] }] ", "] \
  [llength $grid_y] [join [lmap y $grid_y { format %.2f [um $y] }] ", "]]
set row 0
foreach y $grid_y {
  set col 0
  foreach x $grid_x {
    if {[free_spot $x $y]} {
      lappend islands [list "r${row}c$col" $x $y grid]
    }
    incr col
  }
  incr row
}
set grid_count [llength $islands]
puts "spare cells: $grid_count of [expr {[llength $grid_x] * [llength $grid_y]}] grid spots are free"

# Zones
# A few cells of a unit are pulled out towards the lanes they drive, so a zone is the box
# of the middle 90% of the unit's cells along each axis, with the margin around it. Each
# zone has a lattice of its own at the finer pitch, and a spot within three quarters of
# that pitch of an island already taken is left out.
set zone_pitch [expr {$spare_zone_pitch * $dbu}]
set margin [expr {round($spare_zone_margin * $dbu)}]
set nearest [expr {0.75 * $zone_pitch}]
set zone 0
foreach unit $spare_zone_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [plain [$inst getName]]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "spare cells: no placed cell of $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set trim [expr {int(0.05 * [llength $xs])}]
  set last [expr {[llength $xs] - 1 - $trim}]
  set zone_box [list \
    [expr {max([$core xMin], [lindex $xs $trim] - $margin)}] [expr {max([$core yMin], [lindex $ys $trim] - $margin)}] \
    [expr {min([$core xMax], [lindex $xs $last] + $margin)}] [expr {min([$core yMax], [lindex $ys $last] + $margin)}]]
  lassign $zone_box x0 y0 x1 y1
  set zone_x [spots $x0 $x1 $zone_pitch [expr {int(($x1 - $x0) / $zone_pitch) + 1}]]
  set zone_y [spots $y0 $y1 $zone_pitch [expr {int(($y1 - $y0) / $zone_pitch) + 1}]]

  set taken 0
  set row 0
  foreach y $zone_y {
    set col 0
    foreach x $zone_x {
      set clear [free_spot $x $y]
      foreach island $islands {
        if {hypot($x - [lindex $island 1], $y - [lindex $island 2]) < $nearest} { set clear 0 }
      }
      if {$clear} {
        lappend islands [list "z${zone}r${row}c$col" $x $y $unit]
        incr taken
      }
      incr col
    }
    incr row
  }
  puts [format "spare cells: zone z%d of %s, %d cells, box %s um, lattice %d x %d, %d islands" $zone $unit \
    [llength $xs] [box_um $zone_box] [llength $zone_x] [llength $zone_y] $taken]
  incr zone
}

# Room
# Each island takes the least crowded footprint within spare_search of its spot, so that
# legalization moves as few placed cells as it can. Crowding is the placed cell area in
# bins of one row, from the global placement.
set bin $row_height
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set i0 [expr {[$box xMin] / $bin}]
  set i1 [expr {([$box xMax] - 1) / $bin}]
  set j0 [expr {[$box yMin] / $bin}]
  set j1 [expr {([$box yMax] - 1) / $bin}]
  set share [expr {double([$master getWidth]) * [$master getHeight] / (($i1 - $i0 + 1) * ($j1 - $j0 + 1))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[info exists crowd($i,$j)]} {
        set crowd($i,$j) [expr {$crowd($i,$j) + $share}]
      } else {
        set crowd($i,$j) $share
      }
    }
  }
}

proc crowding {x y} {
  set i0 [expr {($x - $::footprint_width / 2) / $::bin}]
  set i1 [expr {($x + $::footprint_width / 2) / $::bin}]
  set j0 [expr {($y - $::footprint_height / 2) / $::bin}]
  set j1 [expr {($y + $::footprint_height / 2) / $::bin}]
  set area 0.0
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[info exists ::crowd($i,$j)]} { set area [expr {$area + $::crowd($i,$j)}] }
    }
  }
  return $area
}

set step [expr {2 * $row_height}]
set reach [expr {int($spare_search * $dbu / $step)}]
set moved_islands {}
foreach island $islands {
  lassign $island name spot_x spot_y zone
  set best {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set x [expr {$spot_x + $dx * $step}]
      set y [expr {$spot_y + $dy * $step}]
      if {![free_spot $x $y]} continue
      set score [list [crowding $x $y] [expr {abs($dx) + abs($dy)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list {*}$score $x $y]
      }
    }
  }
  set before [crowding $spot_x $spot_y]
  lassign $best after distance x y
  lappend moved_islands [list $name $x $y $zone]
  puts [format "spare cells: island %-8s spot (%.2f %.2f) um, %.2f um2 placed there, taken at (%.2f %.2f) um with %.2f um2" \
    $name [um $spot_x] [um $spot_y] [expr {$before / double($dbu * $dbu)}] [um $x] [um $y] [expr {$after / double($dbu * $dbu)}]]
}
set islands $moved_islands

# Islands
# Gates and tie cells are kept from repair by dont_touch in the database. The flops stay
# free, because the tree builder stops at a dont_touch flop, and their clock and data pins
# on the tie-low net keep them off every clock tree and scan chain.
set row_orient {}
foreach db_row [$block getRows] {
  lassign [$db_row getOrigin] row_x row_y
  dict set row_orient $row_y [$db_row getOrient]
}

set list_file [open $spare_list w]
puts $list_file "# name master island x y (um, as placed before legalization)"
set count 0
set area 0.0
foreach island $islands {
  lassign $island name spot_x spot_y zone
  set prefix spare_$name

  set ties {}
  foreach kind {tielo tiehi} {
    set net [odb::dbNet_create $block ${prefix}_$kind]
    dict set ties $kind $net
  }

  set x0 [expr {[$core xMin] + (($spot_x - $footprint_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($spot_y - $footprint_height / 2 - [$core yMin]) / $row_height) * $row_height}]
  foreach line $island_rows {
    set x $x0
    foreach cell $line {
      lassign $cell kind index master
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED

      if {$kind in {tielo tiehi}} {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect [dict get $ties $kind]
          }
        }
      } else {
        set tie [dict get $ties [expr {$kind in $spare_tied_high ? "tiehi" : "tielo"}]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie
          }
        }
      }
      if {$kind ne "dff"} {
        $inst setDoNotTouch 1
      }

      puts $list_file [format "%s %s %s %.3f %.3f" [$inst getName] [$master getName] $name [um $x] [um $y]]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr count
      incr x [$master getWidth]
    }
    incr y $row_height
  }
}
close $list_file
global_connect

puts "spare cells: [llength $islands] islands, $grid_count on the grid and [expr {[llength $islands] - $grid_count}] in the zones"
foreach island $islands {
  lassign $island name x y zone
  puts [format "spare cells: island %-8s at (%.2f %.2f) um, %s" $name [um $x] [um $y] $zone]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare cells: %d spares, %.1f um2, %.2f%% of the %.1f um2 of standard cells" $count $area \
  [expr {100.0 * $area / $placed_area}] $placed_area]

save_stage $spare_cells_db
