# Layout checks of the CI flow: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
load_libraries
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures {}

# Constraints
# Every query of the constraints must find something.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::checks_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checks_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
source $rc_file
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints:\n[string trim $unconstrained]"
}

# Macros
# Every macro is fixed inside the core, unrotated and clear of every other macro.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are open"
}
# Cells are not on their rails before detailed placement, so the grid alone is checked then.
set grid_only [expr {[info exists ::env(CHECK_GRID_ONLY)] && $::env(CHECK_GRID_ONLY)}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]} message]} {
    lappend failures "supply $net: $message"
  }
}

set sdc_name [file tail $::env(CHECK_SDC)]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAIL ($sdc_name): $failure"
  }
  exit 1
}
puts "FLOW CHECK PASS ($sdc_name): [llength $macros] macros, supplies connected, every endpoint constrained"
