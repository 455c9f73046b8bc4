# Release 1.1 ECO, first stage: the BYTES_OUT logic on release 1.0's routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(ECO_LAYOUT_DIR)
open_corner_stage $final_db
read_built_constraints
set_dont_use $::env(DONT_USE)
source $eco_build/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

# The database keeps brackets in names escaped, as the release's netlist has them, so
# that the DEF, the netlist and the parasitics name new cells and nets alike.
proc escaped {name} {
  string map {[ \\[ ] \\]} [plain $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# One register whose name matches, as synthesis named it
proc find_register {pattern} {
  set found [lmap inst [$::block getInsts] {
    if {![string match $pattern [plain [$inst getName]]]} continue
    set inst
  }]
  if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [escaped "[plain [$inst getName]]_$pin"]]
  }
  return [$iterm getNet]
}

# New names: the leaf of the synthesized name with an eco1 prefix, in the same unit
proc eco_name {name} {
  if {![regexp {^(.*\.)?_?([^.]+)$} $name -> unit leaf]} { error "eco: cannot rename $name" }
  return "${unit}eco1_$leaf"
}

set added {}
proc new_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no cell $master" }
  if {[$::block findInst [escaped $name]] ne "NULL"} { error "eco: $name exists already" }
  set inst [odb::dbInst_create $::block $cell [escaped $name]]
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block [escaped $name]] }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# A net of the copied cones: new, a register's output, the input of an unchanged
# register, or a port
proc cone_net {ref} {
  lassign $ref kind name
  switch $kind {
    new { return [new_net [eco_name $name]] }
    qn { return [output_net [find_inst $name] QN] }
    d { return [pin_net [find_inst $name] D] }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    default { error "eco: cannot connect $ref" }
  }
}

global_route -start_incremental
remove_fillers

# New registers
# Synthesis gave plain flops; each becomes the scan flop of the same size, as the
# release's scan swap does.
set new_flops {}
set new_gates {}
foreach target $eco_targets {
  lassign $target kind name master
  if {$kind eq "register"} {
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
      error "eco: no scan flop for $master"
    }
    lappend new_flops [new_cell [dict get $scan_swap $size]_$flavour $name]
  } else {
    lappend new_gates [new_cell $master $name]
  }
}

# Copied cones
foreach cell $eco_cells {
  lassign $cell master name connections
  set inst [new_cell $master [eco_name $name]]
  foreach {pin ref} $connections {
    connect $inst $pin [cone_net $ref]
  }
}
foreach target $eco_targets {
  lassign $target kind name master ref
  connect [find_inst $name] [expr {$kind eq "register" ? "D" : "ENA"}] [cone_net $ref]
}
puts "eco: [llength $new_flops] registers, [llength $new_gates] clock gate, [llength $eco_cells] copied cells"

# Read path of 0x16
# Release 1.0 reads 0 with the error flag at 0x16. The ring node's read and error
# registers load in the cycle of the request, so the new term joins their inputs: the
# count is ORed into the read data, and the error flag becomes the write bit.
set write_bit 11
set request [output_net [find_register {u_ring_node.register_request$*}] QN]
proc header_bit {bit} {
  output_net [find_register "u_ring_node.header\\\[$bit\\\]\$*"] QN
}

set low_bits [new_cell AND5x1_ASAP7_75t_R u_ring_node.eco1_address_low_gate]
foreach pin {A B C D E} bit {7 6 5 3 0} {
  connect $low_bits $pin [header_bit $bit]
}
set high_bits [new_cell NOR3x1_ASAP7_75t_R u_ring_node.eco1_address_high_gate]
foreach pin {A B C} bit {4 2 1} {
  connect $high_bits $pin [header_bit $bit]
}
connect $low_bits Y [new_net u_ring_node.eco1_address_low]
connect $high_bits Y [new_net u_ring_node.eco1_address_high]
set address_miss [new_cell NAND2x1_ASAP7_75t_R u_ring_node.eco1_address_miss_gate]
connect $address_miss A [new_net u_ring_node.eco1_address_low]
connect $address_miss B [new_net u_ring_node.eco1_address_high]
connect $address_miss Y [new_net u_ring_node.eco1_address_miss]
set unselected [new_cell OR2x2_ASAP7_75t_R u_ring_node.eco1_unselected_gate]
connect $unselected A [new_net u_ring_node.eco1_address_miss]
connect $unselected B $request
set unselected_net [new_net u_ring_node.eco1_unselected]
connect $unselected Y $unselected_net

for {set bit 0} {$bit < 32} {incr bit} {
  set hold [find_register "u_ring_node.read_hold\\\[$bit\\\]\$*"]
  set count [output_net [find_register "u_registers.bytes_out\\\[$bit\\\]\$*"] QN]
  set old [pin_net $hold D]
  set term [new_cell NOR2x1_ASAP7_75t_R u_ring_node.eco1_count_${bit}_gate]
  connect $term A $unselected_net
  connect $term B $count
  connect $term Y [new_net u_ring_node.eco1_count_$bit]
  set merge [new_cell OR2x2_ASAP7_75t_R u_ring_node.eco1_read_${bit}_gate]
  connect $merge A $old
  connect $merge B [new_net u_ring_node.eco1_count_$bit]
  connect $merge Y [new_net u_ring_node.eco1_read_$bit]
  connect $hold D [new_net u_ring_node.eco1_read_$bit]
}

set error_hold [find_register {u_ring_node.error_hold$*}]
set old [pin_net $error_hold D]
set write_term [new_cell NOR2x1_ASAP7_75t_R u_ring_node.eco1_write_gate]
connect $write_term A $unselected_net
connect $write_term B [header_bit $write_bit]
connect $write_term Y [new_net u_ring_node.eco1_write]
set error_select [new_cell AO21x1_ASAP7_75t_R u_ring_node.eco1_error_gate]
connect $error_select A1 $unselected_net
connect $error_select A2 $old
connect $error_select B [new_net u_ring_node.eco1_write]
connect $error_select Y [new_net u_ring_node.eco1_error]
connect $error_hold D [new_net u_ring_node.eco1_error]

# Places
# Each new cell goes to the mean place of the cells it connects to. Cells of the core
# registers and the ring node are also drawn to their unit, so that the event crosses
# the die once, between the output assembler's stage and the registers' stage.
proc unit_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set homes [dict create u_registers [unit_centre u_registers.*] u_ring_node [unit_centre u_ring_node.*]]
set home_weight 2.0
set is_new {}
foreach inst $added { dict set is_new [plain [$inst getName]] 1 }

set place {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [plain [$neighbour getName]]
        if {[dict exists $is_new $name]} {
          if {![dict exists $place $name]} continue
          lassign [dict get $place $name] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set weight [expr {$weight + 1.0}]
      }
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $homes $unit]} {
      lassign [dict get $homes $unit] x y
      set sum_x [expr {$sum_x + $home_weight * $x}]
      set sum_y [expr {$sum_y + $home_weight * $y}]
      set weight [expr {$weight + $home_weight}]
    }
    if {$weight > 0} {
      dict set place [plain [$inst getName]] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $place [plain [$inst getName]]]} { error "eco: no place for [plain [$inst getName]]" }
  lassign [dict get $place [plain [$inst getName]]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only new cells move: the others are locked while the placer legalizes.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::is_new [plain [$inst getName]]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $::detail_max_displacement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}
global_connect
legalize

# Clock step
# The new registers hang on group 3's tree as its own registers do. The two event stages
# each get a leaf buffer of their own beside them, fed from the parent net of the nearest
# leaf; the count register gets its clock gate on the leaf net of its neighbour gate
# (BLOCKS_OUT's) and two leaf buffers behind it, as that gate has. Size and tap of each
# are chosen by the arrival at the slow corner against the mean of group 3's registers.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "eco: no clk arrival at [get_full_name $pin]"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc mean_place {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {int($sum_x / [llength $insts])}] [expr {int($sum_y / [llength $insts])}]
}

# Group 3's registers and leaf buffers: flops clocked straight from a buffer of the tree
# below the group mux
set group_root [pin_net [find_inst {g_group_clock[3].u_clock_mux.u_mux}] Y]
set group_leaves {}
set queue [list $group_root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [pin_net $inst Y]
    foreach load [$next getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend group_leaves $inst
        break
      }
    }
    lappend queue $next
  }
}

set chains [open $chain_list]
set group_flops {}
while {[gets $chains line] >= 0} {
  if {[string match #* $line] || [lindex $line 1] != 3} continue
  lappend group_flops {*}[lrange $line 5 end]
}
close $chains
set group_pins [lmap name $group_flops { get_pins "[[find_inst $name] getName]/CLK" }]
estimate_parasitics -placement
set group_mean [expr {[tcl::mathop::+ {*}[lmap pin $group_pins { clock_arrival $pin }]] / [llength $group_pins]}]
puts [format "eco: group 3 registers' mean clk arrival at the slow corner %.1f ps" $group_mean]

proc nearest {insts x y} {
  set best NULL
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc up_one {net} {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
  return [pin_net $driver A]
}

proc flops_of {pattern} {
  lmap inst $::new_flops {
    if {![string match $pattern [plain [$inst getName]]]} continue
    set inst
  }
}

# Clock branches: name, the flops, and where the branch taps the tree
set branches {}
foreach {name patterns} {
  event_output {u_output.segment_sent* u_output.sent_length*}
  event_registers {u_registers.sent_seen* u_registers.length_seen*}
} {
  set flops [concat {*}[lmap pattern $patterns { flops_of $pattern }]]
  lassign [mean_place $flops] x y
  set leaf [nearest $group_leaves $x $y]
  set parent [pin_net $leaf A]
  set buffer [new_cell [[$leaf getMaster] getName] clkbuf_eco1_$name]
  dict set is_new [plain [$buffer getName]] 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [new_net clknet_eco1_$name]
  $net setSigType CLOCK
  connect $buffer Y $net
  foreach flop $flops { connect $flop CLK $net }
  dict set branches $name [list $buffer [list $parent [up_one $parent]] $flops]
}

set count_gate [lindex $new_gates 0]
set neighbour_gate [find_inst u_registers.u_blocks_out_gate.u_icg]
set gate_tap [pin_net $neighbour_gate CLK]
connect $count_gate SE [pin_net $neighbour_gate SE]
set counter [flops_of u_registers.bytes_out*]
lassign [mean_place $counter] x y
$count_gate setLocation $x $y
$count_gate setPlacementStatus PLACED
set gated [new_net clknet_eco1_count_gate]
$gated setSigType CLOCK
connect $count_gate GCLK $gated
set leaf_master [[[driver_inst [pin_net [lindex [flops_of u_registers.sent_seen*] 0] CLK]] getMaster] getName]
set halves [lsort -integer -index 1 [lmap flop $counter { list $flop {*}[$flop getLocation] }]]
set half [expr {[llength $halves] / 2}]
foreach part [list [lrange $halves 0 [expr {$half - 1}]] [lrange $halves $half end]] index {0 1} {
  set flops [lmap entry $part { lindex $entry 0 }]
  lassign [mean_place $flops] x y
  set buffer [new_cell $leaf_master clkbuf_eco1_count_$index]
  dict set is_new [plain [$buffer getName]] 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [new_net clknet_eco1_count_$index]
  $net setSigType CLOCK
  connect $buffer A $gated
  connect $buffer Y $net
  foreach flop $flops { connect $flop CLK $net }
  dict set branches count_$index [list $buffer {} $flops]
}
dict set branches count_gate [list $count_gate [list $gate_tap [up_one $gate_tap]] $counter]

# Trials of size and tap, one branch at a time
# A trial counts the new flops' mean arrival against group 3's mean, and how far the
# arrival of group 3's own registers moves: a buffer on a net high in the tree loads it
# and shifts every leaf below, which costs hold on the scan links there. A choice that
# moves them by more than clock_shift_max is taken only if every choice does.
set clock_shift_max 3.0
proc hang {branch choice} {
  lassign $branch driver taps
  if {$choice eq "off"} {
    if {[[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet] ne "NULL"} {
      [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] disconnect
    }
    return
  }
  lassign $choice master level
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster [$::db findMaster $master]
    connect $driver A [lindex $taps $level]
  } else {
    connect $driver CLK [lindex $taps $level]
  }
}
proc arrivals {pins} {
  lmap pin $pins { clock_arrival $pin }
}

set tried [dict filter $branches script {name branch} { expr {[llength [lindex $branch 1]] > 0} }]
dict for {name branch} $tried { hang $branch off }
estimate_parasitics -placement
set baseline [arrivals $group_pins]

set offsets {}
dict for {name branch} $tried {
  set choices {}
  if {[string match ICG* [[[lindex $branch 0] getMaster] getName]]} {
    # The gate keeps its size: only the tap is chosen.
    set choices {{{} 0} {{} 1}}
  } else {
    foreach master $clock_buffers {
      foreach level {0 1} { lappend choices [list $master $level] }
    }
  }
  foreach choice $choices {
    hang $branch $choice
    estimate_parasitics -placement
    set pins [lmap flop [lindex $branch 2] { get_pins "[$flop getName]/CLK" }]
    set mean [expr {[tcl::mathop::+ {*}[arrivals $pins]] / [llength $pins]}]
    set moved [tcl::mathfunc::max {*}[lmap now [arrivals $group_pins] before $baseline { expr {abs($now - $before)} }]]
    dict set offsets $name $choice [list [expr {$mean - $group_mean}] $moved]
  }
  hang $branch off
  set chosen ""
  dict for {choice figures} [dict get $offsets $name] {
    lassign $figures offset moved
    if {$chosen eq ""} {
      set chosen $choice
      continue
    }
    lassign [dict get $offsets $name $chosen] best_offset best_moved
    set calm [expr {$moved <= $clock_shift_max}]
    set best_calm [expr {$best_moved <= $clock_shift_max}]
    if {($calm && !$best_calm) || ($calm == $best_calm && ($calm ? abs($offset) < abs($best_offset) : $moved < $best_moved))} {
      set chosen $choice
    }
  }
  dict set branches $name [linsert [dict get $branches $name] end $chosen]
}
dict for {name branch} $tried {
  set chosen [lindex [dict get $branches $name] 3]
  hang $branch $chosen
  lassign $chosen master level
  lassign [dict get $offsets $name $chosen] offset moved
  puts [format "eco: clock branch %s on %s%s, %+.1f ps from group 3's mean, group 3's registers moved by %.1f ps at most" \
    $name [plain [[lindex $branch 1 $level] getName]] [expr {$master eq "" ? "" : ", $master"}] $offset $moved]
}
global_connect
legalize

# Scan
# Group 3's eight chains take the new flops, none at a chain's end: each chain gets its
# share of the flops from north to south, as the bands run, and each flop goes into the
# link of its chain where it lengthens the chain least. A synchronizer's first stage
# keeps its second stage next.
set chain_rows {}
set chains [open $chain_list]
while {[gets $chains line] >= 0} {
  if {[string match #* $line]} continue
  lappend chain_rows $line
}
close $chains

proc location {name} {
  lassign [[find_inst $name] getLocation] x y
  list $x $y
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set group_chains [lmap row $chain_rows { if {[lindex $row 1] != 3} continue; set row }]
set by_band [lsort -real -decreasing -index 1 [lmap row $group_chains {
  set ys [lmap flop [lrange $row 5 end] { lindex [location $flop] 1 }]
  list [lindex $row 0] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] [lindex $row 2]
}]]
set flops_north_first [lsort -integer -decreasing -index 2 [lmap flop $new_flops {
  list $flop {*}[$flop getLocation]
}]]
# Shorter chains take one more flop, so that the group's chains stay within one flop
set total [llength $new_flops]
foreach entry $by_band { incr total [lindex $entry 2] }
set base [expr {$total / [llength $by_band]}]
set extra [expr {$total % [llength $by_band]}]
set shares {}
set longer [lrange [lsort -integer -decreasing -index 2 $by_band] 0 [expr {$extra - 1}]]
set longer_ids [lmap entry $longer { lindex $entry 0 }]
foreach entry $by_band {
  set target [expr {$base + ([lindex $entry 0] in $longer_ids ? 1 : 0)}]
  dict set shares [lindex $entry 0] [expr {$target - [lindex $entry 2]}]
}

set next 0
set inserted {}
foreach entry $by_band {
  set chain [lindex $entry 0]
  set share [dict get $shares $chain]
  set mine [lmap item [lrange $flops_north_first $next [expr {$next + $share - 1}]] { lindex $item 0 }]
  incr next $share
  set row [lindex $chain_rows [lsearch -index 0 $chain_rows $chain]]
  set order [lrange $row 5 end]
  # Best link for each flop, never scan_in to the first flop or the last flop to scan_out
  set at {}
  foreach flop $mine {
    set here [list {*}[$flop getLocation]]
    set best -1
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
      set from [lindex $order $i]
      if {[regexp {\.stage1(\[\d+\])?\$} $from]} continue
      set cost [expr {[distance [location $from] $here] + [distance $here [location [lindex $order [expr {$i + 1}]]]] \
        - [distance [location $from] [location [lindex $order [expr {$i + 1}]]]]}]
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    dict lappend at $best $flop
  }
  # Runs in the order of nearest neighbours from the link's start. A run goes in front of
  # the link's end flop, behind whatever delay cells the release put on the link for hold.
  set new_order {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    lappend new_order [lindex $order $i]
    if {![dict exists $at $i]} continue
    set from [location [lindex $order $i]]
    set left [dict get $at $i]
    set run {}
    while {[llength $left]} {
      set pick [lindex [lsort -integer -index 1 [lmap flop $left {
        list $flop [distance $from [list {*}[$flop getLocation]]] }]] 0 0]
      lappend run $pick
      set from [list {*}[$pick getLocation]]
      set left [lsearch -all -inline -not -exact $left $pick]
    }
    set end_flop [find_inst [lindex $order [expr {$i + 1}]]]
    set previous [pin_net $end_flop SI]
    set neighbour [find_inst [lindex $order $i]]
    foreach flop $run {
      connect $flop SI $previous
      connect $flop SE [pin_net $neighbour SE]
      set previous [output_net $flop QN]
      lappend new_order [plain [$flop getName]]
    }
    connect $end_flop SI $previous
  }
  lset row 2 [llength $new_order]
  dict set inserted $chain [lreplace $row 5 end {*}$new_order]
  puts "eco: chain $chain takes $share new flops, [llength $new_order] in all"
}

set chain_file [open $eco_build/scan_chains.txt w]
puts $chain_file "# chain group length scan_in scan_out, then the flops from scan_in to scan_out"
foreach row $chain_rows {
  set chain [lindex $row 0]
  if {[dict exists $inserted $chain]} { set row [dict get $inserted $chain] }
  puts $chain_file $row
}
close $chain_file
if {$next != [llength $new_flops]} { error "eco: $next of [llength $new_flops] new flops in chains" }

global_route -end_incremental -verbose
puts "eco: [llength $added] cells added"
save_stage $eco_build/1_logic.odb
write_verilog $eco_build/1_logic.v
