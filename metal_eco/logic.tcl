# Metal-only ECO, logic stage: STATUS.idle and the metal revision from spare gates of the
# derivative's final database

source [file join [file dirname [info script]] .. flow settings.tcl]
set metal_build $::env(METAL_LAYOUT_DIR)
set_thread_count $threads
load_libraries
read_db $final_db
source $::env(METAL_ROLES)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} [plain $name]
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Every cell with its master, place and orientation, to compare at the end
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}

set start_places [cell_places]
puts "metal eco logic: [dict size $start_places] cells at the start"

# Nets and pins by role
proc find_net {name} {
  foreach candidate [list $name [escaped $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "metal eco logic: no net $name"
}

proc find_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "metal eco logic: no cell $name"
}

set role_nets [dict create]
dict for {role name} $metal_roles {
  dict set role_nets $role [find_net $name]
}
set role_pins [dict create]
dict for {role place} $metal_pins {
  lassign $place name pin
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal eco logic: $name/$pin is not connected"
  }
  dict set role_pins $role $iterm
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  error "metal eco logic: net [$net getName] has no driver"
}

proc pin_point {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Free spares
# A spare is free while every input sits on its island's tie cells and its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([^_]+)_([a-z0-9]+)_(\d+)$} $name -> island kind index]} continue
  if {$kind in {tielo tiehi dff}} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set open 0 }
    } elseif {$net eq "NULL" || ![string match "spare_${island}_tie*" [$net getName]]} {
      set open 0
    }
  }
  if {!$open} continue
  set box [$inst getBBox]
  dict set free $name [list $inst $kind $island [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "metal eco logic: [dict size $free] free spare gates"

# Gates
# Each gate names its spare kind and its inputs in pin order, as roles or other gates. The
# idle tree pairs sources by place: the intake's west side, lanes 0 and 2, lanes 1 and 3
# with the output queue and the intake's east side. Each gate takes two inputs of one
# polarity, so no inverter is needed. The last gate ORs STATUS.idle into read data bit 9
# ahead of read_hold's select, with its B2 left on the tie-low cell. The ID gates act only in the node's own local read of address 0x00, when the
# base loads 1 into data_low[0] and 0 into data_low[1].
set gates {
  intake_taken nor2 {accepted_next accepted}
  west_descriptors and2 {no_descriptor0 no_descriptor2}
  west_intake nand2 {intake_taken west_descriptors}
  lane0_quiet nor2 {entering0 busy0}
  lane2_quiet nor2 {entering2 busy2}
  west_lanes nand2 {lane0_quiet lane2_quiet}
  west_quiet nor2 {west_intake west_lanes}
  lane1_quiet nor2 {entering1 busy1}
  lane3_quiet nor2 {entering3 busy3}
  east_descriptors and2 {no_descriptor1 no_descriptor3}
  lane1_output nand2 {lane1_quiet queue_empty}
  lane3_intake nand2 {lane3_quiet east_descriptors}
  east_quiet nor2 {lane1_output lane3_intake}
  any_block nand2 {west_quiet east_quiet}
  status_idle oai22 {any_block not_status read_data9_inverted}
  local_frame nand2 {frame_complete local_address}
  id_read nand2 {read_access id_address}
  id_bit0 ao22 {data_low0 local_frame data_low0 id_read}
  id_load nor2 {local_frame id_read}
  id_bit1 or2 {data_low1 id_load}
}
set gate_outputs {
  status_idle read_select
  id_bit0 data_low0
  id_bit1 data_low1
}
set kind_pins {
  nand2 {A B} nor2 {A B} and2 {A B} or2 {A B} oai22 {A1 A2 B1 B2} ao22 {A1 A2 B1 B2}
}

# A spare on an island whose tie cell already loses a load costs no further net, so the
# search takes it unless a new island is nearer by more than this.
set island_penalty [expr {round(20.0 * $dbu)}]

set changed [dict create]
set taken_ties [dict create]
set gate_nets [dict create]
set gate_points [dict create]
set table {}

proc input_net {name} {
  if {[dict exists $::gate_nets $name]} {
    return [dict get $::gate_nets $name]
  }
  return [dict get $::role_nets $name]
}

proc input_point {name} {
  if {[dict exists $::gate_points $name]} {
    return [dict get $::gate_points $name]
  }
  driver_point [dict get $::role_nets $name]
}

proc tie_of {inst pin} {
  [[$inst findITerm $pin] getNet] getName
}

proc mark {net} {
  dict set ::changed [$net getName] 1
}

foreach {gate kind inputs} $gates {
  set points [lmap input $inputs { input_point $input }]
  if {[dict exists $gate_outputs $gate]} {
    lappend points [pin_point [dict get $role_pins [dict get $gate_outputs $gate]]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set pins [lrange [dict get $kind_pins $kind] 0 [expr {[llength $inputs] - 1}]]

  # Nearest free spare of the kind
  set best ""
  set best_cost ""
  dict for {name spare} $free {
    lassign $spare inst spare_kind island spare_x spare_y
    if {$spare_kind ne $kind} continue
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    set cost $distance
    foreach pin $pins {
      if {![dict exists $taken_ties [tie_of $inst $pin]]} {
        incr cost $island_penalty
        break
      }
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco logic: no free spare $kind for $gate"
  }
  lassign [dict get $free $best] inst spare_kind island spare_x spare_y
  dict unset free $best

  # The database refuses to reconnect a dont_touch cell.
  $inst setDoNotTouch 0
  foreach pin $pins input $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    mark $tie
    dict set taken_ties [$tie getName] 1
    $iterm disconnect
    set net [input_net $input]
    $iterm connect $net
    mark $net
  }

  set output [$inst findITerm Y]
  if {[dict exists $gate_outputs $gate]} {
    set target [dict get $role_pins [dict get $gate_outputs $gate]]
    mark [$target getNet]
    $target disconnect
    set net [odb::dbNet_create $block "eco1_$gate"]
    $target connect $net
    set output_name "[plain [[$target getInst] getName]]/[[$target getMTerm] getName]"
  } else {
    set net [odb::dbNet_create $block "eco1_$gate"]
    set output_name "eco1_$gate"
  }
  $output connect $net
  mark $net
  dict set gate_nets $gate $net
  dict set gate_points $gate [list $spare_x $spare_y]
  lappend table [list $gate $kind $best $island [join [lmap input $inputs { plain [[input_net $input] getName] }] " "] \
    $output_name [format "%.1f" [um $best_distance]]]
}

# Mapping table
puts "metal eco logic: mapping"
puts [format "  %-17s %-6s %-22s %-7s %-s -> %s (um to the centre of its pins)" gate kind spare island inputs output]
foreach row $table {
  lassign $row gate kind spare island inputs output distance
  puts [format "  %-17s %-6s %-22s %-7s %s -> %s (%s)" $gate $kind $spare $island $inputs $output $distance]
}

# Changed nets
set tie_count [llength [lsearch -all -glob [dict keys $changed] spare_*_tie*]]
set stream [open $metal_build/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
puts "metal eco logic: [llength $table] spare gates on [llength [lsort -unique [lmap row $table { lindex $row 3 }]]] islands,\
  [dict size $changed] nets changed ($tie_count tie nets)"

# Cells unchanged
# Counts, masters, places and orientations must equal those at the start.
set end_places [cell_places]
set differences 0
if {[dict size $end_places] != [dict size $start_places]} {
  puts "metal eco logic: [dict size $start_places] cells at the start, [dict size $end_places] at the end"
  incr differences
}
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    puts "metal eco logic: $name changed from $place"
    incr differences
  }
}
if {$differences} {
  error "metal eco logic: $differences cells added, removed, moved or resized"
}
puts "metal eco logic: no cell added, removed, moved or resized"

write_db $metal_build/1_logic.odb
write_def $metal_build/1_logic.def
write_verilog $metal_build/1_logic.v
