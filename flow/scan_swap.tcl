# Scan swap: every flip-flop becomes its scan twin, under the same name

source [file join [file dirname [info script]] settings.tcl]
open_stage $grid_db

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "scan swap: no cell $name"
}

# The twin keeps the flop's clock, data and output. SE joins scan_en, and SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> flop flavour]} continue
  if {![dict exists $scan_swap $flop]} {
    error "scan swap: $name has no scan twin"
  }
  set twin [find_master "[dict get $scan_swap $flop]_ASAP7_75t_$flavour"]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flip-flops"
global_connect

save_stage $scan_swap_db
