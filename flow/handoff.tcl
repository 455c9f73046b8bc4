# Hand-off views of the routed block: abstract, netlist, parasitics and one timing
# model for the corner that HANDOFF_CORNER names (slow, typical or fast)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# Libraries of this corner only
# With several corners loaded, a timing model takes the slow corner's delays.
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $final_db

# Functional constraints without the driving cells, which name the slow library and
# would be counted into every arc of the model
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set filtered [file join $out constraints_${corner}.sdc]
set sink [open $filtered w]
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} continue
  puts $sink $line
}
close $sink
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$corner eq "slow"} {
  write_spef [file join $out ${design}.spef]
  write_verilog [file join $out ${design}.v]
  write_abstract_lef -bloat_occupied_layers [file join $out ${design}.lef]
  write_def [file join $out ${design}.def]
  write_db [file join $out ${design}.odb]
}

write_timing_model -library_name ${design}_${corner_tag} [file join $out ${design}_${corner_tag}.lib]
