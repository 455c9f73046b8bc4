# Scan stitch by location: 32 chains, eight in each group

source [file join [file dirname [info script]] settings.tcl]
open_stage $global_place_db

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Groups
# A flop's group is the group mux that its clock comes from, through clock gates and
# buffers. Flops never change group, and chains stay inside their group.
set group_of_net {}
proc clock_group {net} {
  global group_of_net
  set key [$net getName]
  if {[dict exists $group_of_net $key]} { return [dict get $group_of_net $key] }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "scan stitch: clock net [plain $key] comes from no group mux"
  }
  set inst [$driver getInst]
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^g_group_clock\[(\d+)\]\.u_clock_mux\.u_mux$} $name -> group]} {
  } elseif {$name eq "u_ring_clock_mux.u_mux"} {
    set group 0
  } elseif {[string match ICG* $master]} {
    set group [clock_group [[$inst findITerm CLK] getNet]]
  } elseif {[string match BUF* $master] || [string match CKINV* $master]} {
    set group [clock_group [[$inst findITerm A] getNet]]
  } else {
    error "scan stitch: clock net [plain $key] is driven by $name ($master), not by a group mux"
  }
  dict set group_of_net $key $group
  return $group
}

# Synchronizers
# A synchronizer's first stage may feed nothing but its second stage, so the two go into
# a chain together, second stage next, and no chain ends on a first stage.
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[string match INV* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan stitch: synchronizer stage [plain [$flop getName]] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]

set paired {}
set units {}
foreach flop $flops {
  if {[regexp {\.stage1(\[\d+\])?\$} [plain [$flop getName]]]} {
    dict set paired [$flop getName] [second_stage $flop]
  }
}
set seconds [lmap name [dict keys $paired] { [dict get $paired $name] getName }]
foreach flop $flops {
  if {[$flop getName] in $seconds} continue
  set group [clock_group [[$flop findITerm CLK] getNet]]
  set members [list $flop]
  if {[dict exists $paired [$flop getName]]} {
    set second [dict get $paired [$flop getName]]
    if {[clock_group [[$second findITerm CLK] getNet]] != $group} {
      error "scan stitch: the stages of [plain [$flop getName]] lie in different groups"
    }
    lappend members $second
  }
  lassign [$flop getLocation] x y
  dict lappend units $group [list $x $y $members]
}

# Chains
# Each group is cut into eight bands of equal flop count from north to south, and each
# chain runs west to east through its band, from scan_in to scan_out.
set chain_file [open $chain_list w]
puts $chain_file "# chain group length scan_in scan_out, then the flops from scan_in to scan_out"
set lengths {}
for {set group 0} {$group < $scan_groups} {incr group} {
  if {![dict exists $units $group]} {
    error "scan stitch: group $group has no flops"
  }
  set members [lsort -integer -decreasing -index 1 [dict get $units $group]]
  set total 0
  foreach unit $members { incr total [llength [lindex $unit 2]] }
  set base [expr {$total / $chains_per_group}]
  set extra [expr {$total % $chains_per_group}]

  for {set link 0} {$link < $chains_per_group} {incr link} {
    set want [expr {$base + ($link < $extra ? 1 : 0)}]
    set band {}
    set count 0
    while {$count < $want} {
      set pick 0
      if {[llength [lindex $members 0 2]] > $want - $count} {
        set pick [lsearch -exact [lmap unit $members { llength [lindex $unit 2] }] 1]
        if {$pick < 0} { error "scan stitch: group $group cannot be cut into equal chains" }
      }
      set unit [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend band $unit
      incr count [llength [lindex $unit 2]]
    }

    set chain [expr {$group * $chains_per_group + $link}]
    set order {}
    foreach unit [lsort -integer -index 0 $band] { lappend order {*}[lindex $unit 2] }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_$chain\_[$flop getId]"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low until the chains exist, so the tie cell goes.
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $scan_out connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }

    lappend lengths [llength $order]
    puts $chain_file "$chain $group [llength $order] scan_in\[$chain\] scan_out\[$chain\] [lmap flop $order { plain [$flop getName] }]"
  }
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: [llength $lengths] chains of $shortest to $longest flops, [llength $flops] flops in all"
foreach group [lsort -integer [dict keys $units]] {
  set count 0
  foreach unit [dict get $units $group] { incr count [llength [lindex $unit 2]] }
  puts "scan stitch: group $group holds $count flops"
}

# Feedthrough split
# Each feedthrough bit is two flops in one group. Giving every bit in turn to the group
# with the fewest flops shows the split that evens out the groups.
set own {}
set bits 0
foreach group [dict keys $units] {
  dict set own $group 0
  foreach unit [dict get $units $group] {
    foreach flop [lindex $unit 2] {
      if {[string match u_feedthrough.* [plain [$flop getName]]]} {
        incr bits
      } else {
        dict incr own $group
      }
    }
  }
}
set bits [expr {$bits / 2}]
set split [dict map {group count} $own { set count 0 }]
set filled $own
for {set bit 0} {$bit < $bits} {incr bit} {
  set least [lindex [lsort -integer -stride 2 -index 1 $filled] 0]
  dict incr split $least
  dict incr filled $least 2
}
set groups [lsort -integer [dict keys $own]]
puts "scan stitch: flops outside the feedthrough in groups $groups: [lmap group $groups { dict get $own $group }]"
puts "scan stitch: feedthrough bits [lmap group $groups { dict get $split $group }] in groups $groups give [lmap group $groups { dict get $filled $group }] flops"
if {$longest - $shortest > 1} {
  puts "scan stitch: chains differ by [expr {$longest - $shortest}] flops"
}

save_stage $scan_stitch_db
write_verilog [file rootname $scan_stitch_db].v
