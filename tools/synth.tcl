# Synthesis of crux_ebc with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs come from the environment, as tools/tools.mk exports them.

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set threads $env(THREADS)

set_thread_count $threads

# Libraries
# The first library sets the units (ps, fF), so the macros' views (ns, pF) come last.
foreach lib $env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}

# Sources
set parameters {}
if {$env(LANES) ne ""} {
  lappend parameters -parameter LANES=$env(LANES)
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)

# Registers stay as written, so that the sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit boundaries are kept for the cell count per unit and written flat with their paths.
set_keep_hierarchy -in_place $env(UNIT_MODULES)

# Constraints
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC)

# Instantiated kit cells of the clock muxes and gates must keep their names for the
# constraints, the scan stitch and the clock tree, including gates that are always open.
set fixed_cells {}
foreach pattern {*u_clock_mux.u_mux *u_clock_mux.u_select_inv *u_ring_clock_mux.u_mux *u_ring_clock_mux.u_select_inv *u_icg} {
  lappend fixed_cells {*}[get_cells -quiet -hierarchical $pattern]
}
puts "synth: [llength $fixed_cells] kit cells kept"
set_dont_touch $fixed_cells

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/crux_ebc.v
write_register_record -flat $out/registers.tsv

# Cells, flops and SLVT share per unit, counted on the flat netlist by instance path
set units {}
set netlist [open $out/crux_ebc.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell inst]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} continue
  if {[regexp {^(g_lane\[\d+\])} $inst -> unit]} {
  } elseif {[regexp {^(u_(intake|output|ring_node|registers|feedthrough))\.} $inst -> unit]} {
  } else {
    set unit top
  }
  dict incr units $unit
  dict incr units "$unit flops" [string match DFF* $cell]
  dict incr units "$unit slvt" [expr {$flavour eq "SL"}]
}
close $netlist

set report [open $out/units.txt w]
puts $report [format "%-16s %8s %8s %8s" unit cells flops slvt]
set totals {0 0 0}
foreach unit [lsort [lsearch -all -inline -not [dict keys $units] "* *"]] {
  set row [list [dict get $units $unit] [dict get $units "$unit flops"] [dict get $units "$unit slvt"]]
  puts $report [format "%-16s %8d %8d %8d" $unit {*}$row]
  set totals [lmap total $totals value $row { expr {$total + $value} }]
}
lassign $totals cells flops slvt
puts $report [format "%-16s %8d %8d %8d" all $cells $flops $slvt]
puts $report [format "SLVT share %.1f%% of %d cells (cap 25%%)" [expr {100.0 * $slvt / $cells}] $cells]
close $report
