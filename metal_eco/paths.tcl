# Worst setup at SS and hold at FF into the registers that the metal-only ECO feeds: the
# read-data register's bit 9 (STATUS.idle) and the frame register's bits 0 and 1 (ID)

source [file join [file dirname [info script]] .. flow settings.tcl]
open_corner_stage $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc [dict get $mode_constraints func]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set label $::env(REPORT_LABEL)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ ""} $name
}

# New nets
# Paths through any net that the ECO reconnected. On the base these nets carry none of
# the new terms, so the column is empty there.
set through {}
set stream [open $::env(REPORT_NETS)]
foreach name [split [read $stream] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [sta::find_net $name]
  if {$net ne "NULL" && $net ne ""} {
    lappend through $net
  }
}
close $stream

proc register_pin {block register bit} {
  set prefix "u_ring_node.$register\[$bit\]"
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0} {
      set pin [sta::find_pin "[$inst getName]/D"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "metal eco paths: [plain [$inst getName]] has no D pin"
      }
      return $pin
    }
  }
  error "metal eco paths: no register $prefix"
}

proc worst {delay scene pin args} {
  set path [lindex [find_timing_paths -path_delay $delay -scene $scene -to $pin {*}$args \
    -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return [list - -]
  }
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [plain [get_full_name [$path startpoint]]]]
}

set rows {}
foreach {class register bit} {
  "idle term" read_hold 9
  "revision gate, bit 0" data_low 0
  "revision gate, bit 1" data_low 1
} {
  set pin [register_pin $block $register $bit]
  set row [list $class "$register\[$bit\]"]
  foreach {delay scene} {max slow min fast} {
    lassign [worst $delay $scene $pin] slack start
    lappend row $slack $start
    if {[llength $through]} {
      lassign [worst $delay $scene $pin -through $through] slack start
    } else {
      lassign {- -} slack start
    }
    lappend row $slack $start
  }
  lappend rows $row
}

set report [open $::env(REPORT_FILE) a]
foreach row $rows {
  lassign $row class endpoint setup setup_start setup_new setup_new_start hold hold_start hold_new hold_new_start
  set line [format "metal eco paths %s: %-22s into %-13s setup SS %7s ps (new nets %7s ps), hold FF %7s ps (new nets %7s ps)" \
    $label $class $endpoint $setup $setup_new $hold $hold_new]
  puts $line
  puts $report $line
  puts $report "    setup from $setup_start, through new nets from $setup_new_start"
  puts $report "    hold from $hold_start, through new nets from $hold_new_start"
}
close $report
