# Metal-only ECO, final database: the spliced DEF read back, checked for antennas and opens

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(METAL_LAYOUT_DIR)
set_thread_count $threads
load_libraries

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_build/3_splice.def
set block [ord::get_db_block]

if {![design_is_routed -verbose]} {
  error "metal eco final: the spliced design has nets without wires"
}

# Antennas
# The new wires are short and low, so no diode is expected. A violation stops the stage,
# since a diode would be a new cell.
set stream [open $eco_build/changed_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set violations 0
foreach name $names {
  set net [$block findNet [string trim $name]]
  if {$net eq "NULL"} {
    error "metal eco final: changed net $name is not in the spliced design"
  }
  incr violations [check_antennas -net [$net getName]]
}
set design_violations [check_antennas -report_file $eco_build/antenna.rpt]
puts "metal eco final: $violations antenna violations on the [llength $names] changed nets, $design_violations in the design"
if {$violations || $design_violations} {
  error "metal eco final: antenna violations, see $eco_build/antenna.rpt"
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
