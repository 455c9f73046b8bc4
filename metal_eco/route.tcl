# Metal-only ECO, routing: the changed nets alone, with every other wire held as it is

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(METAL_LAYOUT_DIR)
set_thread_count $threads

# Patched design
# The scratch session starts from the logic stage's DEF, since one read from its database
# crashed. It writes only a DEF, from which the splice takes the changed nets' routes.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_build/1_logic.def
set block [ord::get_db_block]

set changed [dict create]
set stream [open $eco_build/changed_nets.txt]
foreach name [split [read $stream] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    error "metal eco route: changed net $name is not in the patched design"
  }
  dict set changed $name 1
}
close $stream
if {![dict size $changed]} {
  error "metal eco route: no changed nets in $eco_build/changed_nets.txt"
}

# Held wires
# Every unchanged net becomes special, with its wire turned into special wires of the
# same shapes. A plain incremental route moves neighbours and clock trunks even where
# their wires are FIXED, but both routers leave special nets alone.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

set held {}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [shape_via $shape] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "metal eco route: [dict size $changed] nets to route, $cleared of them had wires; [llength $held] nets held"

set instances [llength [$block getInsts]]
set nets [llength [$block getNets]]

# Connectivity
# Each changed net's wire and pins must form one body: shapes join where they overlap on
# one layer, and a via joins its own layers.
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [[shape_via $shape] getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc pin_boxes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc find_root {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc net_bodies {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    lappend nodes [pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend nodes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend nodes [shape_boxes $shape]
    }
  }
  set count [llength $nodes]
  for {set node 0} {$node < $count} {incr node} {
    set parent($node) $node
  }
  for {set first 0} {$first < $count} {incr first} {
    foreach one [lindex $nodes $first] {
      lassign $one layer xl yl xh yh
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        foreach other [lindex $nodes $second] {
          lassign $other other_layer other_xl other_yl other_xh other_yh
          if {$layer ne $other_layer || $xl > $other_xh || $other_xl > $xh || $yl > $other_yh || $other_yl > $yh} continue
          set parent([find_root parent $first]) [find_root parent $second]
        }
      }
    }
  }
  set roots {}
  for {set node 0} {$node < $count} {incr node} {
    dict set roots [find_root parent $node] 1
  }
  return [dict size $roots]
}

# Routing, lowest layers first
# Each try routes from M2 up to one more layer than the last, and stops at the first that
# leaves no violation and no open net.
proc clear_routes {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc count_violations {report} {
  if {![file exists $report]} {
    error "metal eco route: the router wrote no report $report"
  }
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && $text ne ""} {
    error "metal eco route: $report is not empty but names no violation type"
  }
  return $count
}

set route_top_layers {M3 M4 M5 M6 M7}
set routed ""
foreach top $route_top_layers {
  set report $eco_build/route_drc.rpt
  file delete -force $report
  if {[catch {
    set_routing_layers -signal $signal_layer_bottom-$top
    global_route -verbose
  } message]} {
    puts "metal eco route: global route to $top failed: $message"
    clear_routes $block [dict keys $changed]
    continue
  }
  detailed_route -output_drc $report \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $top \
    -droute_end_iter $route_end_iteration -verbose 1
  set violations [count_violations $report]

  set open {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals > 1 && [net_bodies $net] != 1} {
      lappend open $name
    }
  }
  puts "metal eco route: $signal_layer_bottom to $top leaves $violations violations and [llength $open] open nets $open"
  if {$violations == 0 && ![llength $open] && [design_is_routed -verbose]} {
    set routed $top
    break
  }
  clear_routes $block [dict keys $changed]
}
if {$routed eq ""} {
  error "metal eco route: the changed nets do not route cleanly up to [lindex $route_top_layers end]"
}

# The router must not have cured antennas with new cells, which the splice would lose.
if {[llength [$block getInsts]] != $instances || [llength [$block getNets]] != $nets} {
  error "metal eco route: routing changed the cells or nets of the design"
}

# Wire by layer
set lengths [dict create]
set vias [dict create]
foreach name [lsort [dict keys $changed]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr vias [[shape_via $shape] getName]
    } else {
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
}
set dbu [$block getDefUnits]
set summary {}
foreach layer [lsort [dict keys $lengths]] {
  lappend summary [format "%s %.2f um" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
}
puts "metal eco route: routed on $signal_layer_bottom to $routed; wire by layer [join $summary {, }]"
puts "metal eco route: vias [lsort -stride 2 $vias]"

# The held nets' copies of their wires are of no use to the splice.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $eco_build/2_route.def
