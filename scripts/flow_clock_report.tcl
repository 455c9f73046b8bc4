# Clock insertion delay and skew by group and mode, and the spread of the port registers

source [file join [file dirname [info script]] .. flow settings.tcl]
open_corner_stage $::env(REPORT_DB)
read_built_constraints
if {[info exists ::env(REPORT_EXTRACT)] && $::env(REPORT_EXTRACT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

proc plain {name} {
  string map {\\ ""} $name
}

# Groups
# The scan stitch wrote every flop's group. Flops outside the chains (none are expected)
# are counted under group "-".
set group_of {}
set chains [open $chain_list]
while {[gets $chains line] >= 0} {
  if {[string match #* $line]} continue
  foreach flop [lrange $line 5 end] {
    dict set group_of $flop [lindex $line 1]
  }
}
close $chains

# Port registers
# Every data port, clocks, resets and test controls aside.
set control_ports {clk ring_clk rst_n ring_rst_n scan_clk0 scan_clk1 scan_clk2 scan_clk3 test_mode scan_en}
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in $control_ports} continue; set port }]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_registers [plain [get_full_name [$pin instance]]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  dict set port_registers [plain [get_full_name [$pin instance]]] 1
}

# Arrivals
# The arrival of a register's rising clock edge is taken midway between early and late,
# as the port budgets count it. Clock gates and macros are no sinks.
set clock_pins [all_registers -clock_pins]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [plain [$inst getName]] 1
  foreach name {clk rclk wclk} {
    lappend clock_pins {*}[get_pins -quiet "[$inst getName]/$name"]
  }
}

set arrival {}
set macro_arrival {}
set ungrouped {}
foreach pin [lsort -unique $clock_pins] {
  set cell [$pin instance]
  set name [plain [get_full_name $cell]]
  set is_macro [dict exists $macros $name]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  foreach corner {slow fast} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} continue
      set rise [lindex [[sta::find_clock $clock] waveform] 0]
      set time [expr {($early + $late) / 2.0 - [sta::time_sta_ui $rise]}]
      if {$is_macro} {
        dict set macro_arrival $corner $clock "$name/[get_name $pin]" $time
      } else {
        dict set arrival $corner $clock $name $time
      }
    }
  }
}

# New flops
# REPORT_NEW_FLOPS lists instance patterns of flops that an ECO added. Each pattern must
# match at least one clk register, so that a renamed flop cannot drop out of the report.
proc group_of_flop {name} {
  expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : "-"}
}

set new_patterns {}
set new_flops {}
if {[info exists ::env(REPORT_NEW_FLOPS)]} {
  set new_patterns $::env(REPORT_NEW_FLOPS)
}
foreach pattern $new_patterns {
  set names [lsearch -all -inline -glob [dict keys [dict get $arrival slow clk]] $pattern]
  if {![llength $names]} {
    error "clock report: $pattern matches no clk register clock pin"
  }
  foreach name $names {
    if {![dict exists $group_of $name]} {
      error "clock report: $name of $pattern is in no scan chain"
    }
    dict set new_flops $name $pattern
  }
}
set old_flops {}
dict for {name time} [dict get $arrival slow clk] {
  if {![dict exists $new_flops $name]} { dict incr old_flops [group_of_flop $name] }
}
dict for {name pattern} $new_flops {
  if {![dict exists $old_flops [group_of_flop $name]]} {
    error "clock report: $pattern is in group [group_of_flop $name], which has no other clk register"
  }
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  list $mean $low $high
}

set report [open $::env(REPORT_FILE) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Tables by mode, corner and group
say "mode  corner clock      group  registers  insertion_ps  min_ps  max_ps  skew_ps"
foreach {mode clocks} {func {clk ring_clk} shift {scan_clk0 scan_clk1 scan_clk2 scan_clk3}} {
  foreach corner {slow fast} {
    foreach clock $clocks {
      if {![dict exists $arrival $corner $clock]} continue
      set by_group {}
      dict for {name time} [dict get $arrival $corner $clock] {
        set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "-"}]
        if {$group eq "-"} { dict set ungrouped $name 1 }
        dict lappend by_group $group $time
      }
      set all {}
      foreach group [lsort [dict keys $by_group]] {
        set times [dict get $by_group $group]
        # In shift mode a scan clock drives its own group alone.
        if {$mode eq "shift" && "scan_clk$group" ne $clock} continue
        lappend all {*}$times
        lassign [spread $times] mean low high
        say [format "%-5s %-6s %-10s %-6s %9d  %12.1f  %6.1f  %6.1f  %7.1f" $mode $corner $clock $group \
          [llength $times] $mean $low $high [expr {$high - $low}]]
      }
      if {$clock eq "clk"} {
        lassign [spread $all] mean low high
        say [format "%-5s %-6s %-10s %-6s %9d  %12.1f  %6.1f  %6.1f  %7.1f" $mode $corner $clock all \
          [llength $all] $mean $low $high [expr {$high - $low}]]
      }
    }
  }
}

if {[dict size $ungrouped]} {
  say "registers in no chain: [dict keys $ungrouped]"
}

# Port registers against their mean, the window that the port budgets rest on
say ""
say "corner  port_registers  mean_ps  earliest_ps  latest_ps  worst_offset_ps"
foreach corner {slow fast} {
  set times {}
  dict for {name time} [dict get $arrival $corner clk] {
    if {[dict exists $port_registers $name]} { lappend times $time }
  }
  lassign [spread $times] mean low high
  set offset [expr {max($high - $mean, $mean - $low)}]
  say [format "%-7s %14d  %7.1f  %11.1f  %9.1f  %15.1f" $corner [llength $times] $mean \
    [expr {$low - $mean}] [expr {$high - $mean}] $offset]
  puts [format "clock report: port registers at %s within %.1f ps of their mean" $corner $offset]
}

# Macro clock pins against the mean of their lane's registers
say ""
say "corner  macro_pin  arrival_ps  lane_mean_ps  offset_ps"
foreach corner {slow fast} {
  if {![dict exists $macro_arrival $corner clk]} {
    error "clock report: no clk arrival at the macros at the $corner corner"
  }
  set lane_times {}
  dict for {name other} [dict get $arrival $corner clk] {
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} { dict lappend lane_times $lane $other }
  }
  set worst 0.0
  dict for {pin time} [dict get $macro_arrival $corner clk] {
    regexp {g_lane\[(\d+)\]} $pin -> lane
    set mean [lindex [spread [dict get $lane_times $lane]] 0]
    set offset [expr {$time - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    say [format "%-7s %s  %.1f  %.1f  %+.1f" $corner $pin $time $mean $offset]
  }
  puts [format "clock report: macros at %s within %.1f ps of their lane's registers" $corner $worst]
}

# New flops against the other clk registers of their group
if {[llength $new_patterns]} {
  say ""
  say "corner  new_flops                 group  flops  min_ps  mean_ps  max_ps  group_registers  group_mean_ps  group_min_ps  group_max_ps  worst_offset_ps"
  foreach corner {slow fast} {
    set others {}
    dict for {name time} [dict get $arrival $corner clk] {
      if {![dict exists $new_flops $name]} { dict lappend others [group_of_flop $name] $time }
    }
    set worst 0.0
    foreach pattern $new_patterns {
      set by_group {}
      dict for {name matched} $new_flops {
        if {$matched eq $pattern} { dict lappend by_group [group_of_flop $name] [dict get $arrival $corner clk $name] }
      }
      dict for {group times} $by_group {
        lassign [spread $times] mean low high
        lassign [spread [dict get $others $group]] group_mean group_low group_high
        set offset [expr {max($high - $group_mean, $group_mean - $low)}]
        set worst [expr {max($worst, $offset)}]
        say [format "%-7s %-25s %-6s %5d  %6.1f  %7.1f  %6.1f  %15d  %13.1f  %12.1f  %12.1f  %15.1f" $corner $pattern $group \
          [llength $times] $low $mean $high [llength [dict get $others $group]] $group_mean $group_low $group_high $offset]
      }
    }
    puts [format "clock report: new flops at %s within %.1f ps of their group's mean" $corner $worst]
  }
}
close $report
