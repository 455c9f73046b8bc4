# Hand-off views of the routed block: parasitics and abstract (HANDOFF_STEP views), or the
# timing model of one mode and corner (HANDOFF_STEP model)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out $::env(HANDOFF_DIR)
set work [file join $out work]
file mkdir $work

# Libraries of one corner only
# With several corners loaded, a timing model takes the slow corner's delays.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
# The flow's final database unless HANDOFF_DB names another, such as an ECO level's
set source_db $final_db
if {[info exists ::env(HANDOFF_DB)]} {
  set source_db $::env(HANDOFF_DB)
}
read_db $source_db

if {$::env(HANDOFF_STEP) eq "views"} {
  # Parasitics
  # ASAP7 has one set of extraction rules, so this SPEF serves the slow, typical and fast
  # corners alike.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file join $out $design.spef]

  # Abstract
  set abstract [file join $work abstract.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  # Pin order
  # The abstract lists pins by name. They are put in the order of the port table, which
  # is their order on the edges: west then east from top to bottom, north then south from
  # west to east. Supply pins follow.
  proc pin_rank {block name} {
    set die [$block getDieArea]
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
      return [list 4 0]
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
      return [list 0 [expr {-[$box yMin]}]]
    } elseif {[$box xMax] == [$die xMax]} {
      return [list 1 [expr {-[$box yMin]}]]
    } elseif {[$box yMax] == [$die yMax]} {
      return [list 2 [$box xMin]]
    } elseif {[$box yMin] == [$die yMin]} {
      return [list 3 [$box xMin]]
    }
    error "handoff: pin $name lies on no edge of the die"
  }

  set source [open $abstract]
  set lines [split [read $source] "\n"]
  close $source
  set head {}
  set tail {}
  set pins {}
  set name ""
  foreach line $lines {
    if {$name eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
      set section [list $line]
    } elseif {$name ne ""} {
      lappend section $line
      if {$line eq "  END $name"} {
        dict set pins $name $section
        set name ""
      }
    } elseif {[dict size $pins]} {
      lappend tail $line
    } else {
      lappend head $line
    }
  }
  set block [ord::get_db_block]
  set ranked [lmap pin [dict keys $pins] { list {*}[pin_rank $block $pin] $pin }]
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
  set sink [open [file join $out $design.lef] w]
  puts $sink [join $head "\n"]
  foreach entry $ranked {
    puts $sink [join [dict get $pins [lindex $entry 2]] "\n"]
  }
  puts -nonewline $sink [join $tail "\n"]
  close $sink
  puts "handoff: abstract with [llength $ranked] pins, from [lindex $ranked 0 2] to [lindex $ranked end 2]"
} else {
  # Timing model
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_spef [file join $out $design.spef]

  # Sign-off constraints of the mode without the driving cells, which name the slow
  # library and would be counted into every arc of the model
  set source [open [dict get $mode_constraints $mode]]
  set text [read $source]
  close $source
  set filtered [file join $work model_${mode}_${corner}.sdc]
  set sink [open $filtered w]
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $sink $line
  }
  close $sink
  set ::clock_tree_built 1
  read_sdc $filtered
  set_propagated_clock [all_clocks]

  # Settings of the level's model step
  if {[info exists ::env(HANDOFF_MODEL_HOOK)] && $::env(HANDOFF_MODEL_HOOK) ne ""} {
    source $::env(HANDOFF_MODEL_HOOK)
  }

  write_timing_model -library_name ${design}_${mode}_${corner} [file join $out ${design}_${mode}_${corner}.lib]

  # The mode's constraints as the session resolved them, with the port budgets tied to
  # their reference pins, for a reader without the sign-off helpers
  if {$corner eq "SS"} {
    write_sdc [file join $out ${design}_${mode}_resolved.sdc]
  }
}
