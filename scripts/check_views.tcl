# Port-to-register figures of one mode and corner in OpenSTA, for scripts/check_views.py

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(VIEWS_OUT) w]
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc keep_worst {table key value side} {
  upvar $table worst
  if {![dict exists $worst $key] || ($side eq "max" ? $value > [lindex [dict get $worst $key] 0] : $value < [lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $value]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Input checks
# A setup figure is the data delay from the port less the capture clock's latency, plus the
# register's setup time, as a timing model states it; a hold figure the other way round.
# Clock uncertainty stays out, since the parent adds its own. Every path group is one
# capture clock, so its worst path from the port gives the worst figure for that clock.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set worst {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set path [$end path]
      set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set clock [get_name [$end target_clk]]
      set endpoint [get_full_name [$path pin]]
      if {[$end is_path_delay]} {
        puts $out "exception $kind $name $clock $rf $endpoint"
        continue
      }
      if {[$end is_output_delay]} {
        puts $out "combinational $kind $name $clock $rf $endpoint"
        continue
      }
      # The path's own arrivals leave out the cycle by which a check between two clocks
      # shifts the launch, which the path end's data arrival time holds.
      set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {$kind eq "setup"} {
        set value [expr {$delay - $latency + [$end margin]}]
      } else {
        set value [expr {$latency + [$end margin] - $delay}]
      }
      set edge [[$end target_clk_edge] transition]
      keep_worst worst [list $kind $name $clock $edge $rf] [ps $value] max
    }
  }
  dict for {key value} $worst {
    puts $out "[join $key] $value"
  }
}

# Clock to output
# The arrival at each output counts from the launching edge at the clock port, for the
# early and the late path of every clock that launches it.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set worst {}
  foreach side {max min} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set kind [expr {$side eq "max" ? "late" : "early"}]
        keep_worst worst [list $kind $name $clock $edge $rf] [ps $time] $side
      }
      $paths finish
    }
  }
  dict for {key value} $worst {
    puts $out "[join $key] $value"
  }
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $out "load $name [format %.4f [expr {$load * 1e15}]]"
}

close $out
