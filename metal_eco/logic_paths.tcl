# Worst paths into the read registers that the metal-only ECO changes, in functional mode
# with wires estimated from placement

source [file join [file dirname [info script]] .. flow settings.tcl]
open_corner_stage $::env(REPORT_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The ECO's new wires are not routed yet, so both databases are timed on estimated wires
# alike rather than the base on its extracted ones.
estimate_parasitics -placement

# Worst of the paths of every path group
proc worst_path {delay corner args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set label $::env(REPORT_LABEL)
set block [ord::get_db_block]
set handle [open $::env(REPORT_FILE) a]
foreach register {u_ring_node.read_hold[9] u_ring_node.data_low[0] u_ring_node.data_low[1]} {
  set found [lmap inst [$block getInsts] {
    if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] != 0} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "logic paths: $register matches [llength $found] cells"
  }
  set pin [get_pins "[[lindex $found 0] getName]/D"]
  foreach {check corner delay} {setup slow max hold fast min} {
    set path [worst_path $delay $corner -to $pin]
    if {$path eq ""} {
      error "logic paths: no $check path to $register"
    }
    set line [format "%-6s %-24s %-5s %s %8.1f ps from %s" $label $register $check $corner \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
    puts "logic paths: $line"
    puts $handle $line
  }
  report_checks -to $pin -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  report_checks -to $pin -path_delay min -corner fast -fields {fanout cap slew} -digits 1
}

# The idle tree alone, through its last gate before the read path
set tree [get_nets -quiet eco1_any_block]
if {[llength $tree]} {
  foreach {check corner delay} {setup slow max hold fast min} {
    set path [worst_path $delay $corner -through $tree]
    if {$path eq ""} {
      error "logic paths: no $check path through the idle tree"
    }
    set line [format "%-6s %-24s %-5s %s %8.1f ps from %s" $label "idle tree" $check $corner \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
    puts "logic paths: $line"
    puts $handle $line
  }
  report_checks -through $tree -path_delay max -corner slow -fields {fanout cap slew} -digits 1
}
close $handle
