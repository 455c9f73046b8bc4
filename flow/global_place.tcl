# Global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage $scan_swap_db
set_dont_use $::env(DONT_USE)

# Lane regions
# Each lane's cells are held in its quadrant while they are placed, clear of a channel
# down the centre for the feedthrough and one across the middle for the intake, the
# output assembler and the register ring, which the placer keeps other cells in. The
# regions go again before the database is saved, so that the legalizer and every later
# stage may put clock and repair buffers anywhere.
set regions {}
if {[llength $lane_channels]} {
  lassign $lane_channels centre_channel middle_channel
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set west_edge [expr {[$core xMin] + (($centre_x - round($centre_channel * $dbu / 2) - [$core xMin]) / $site_width) * $site_width}]
  set east_edge [expr {[$core xMax] - (([$core xMax] - $centre_x - round($centre_channel * $dbu / 2)) / $site_width) * $site_width}]
  set south_edge [expr {[$core yMin] + (($middle_y - round($middle_channel * $dbu / 2) - [$core yMin]) / $row_height) * $row_height}]
  set north_edge [expr {[$core yMax] - (([$core yMax] - $middle_y - round($middle_channel * $dbu / 2)) / $row_height) * $row_height}]
  set quadrants [dict create \
    0 [list [$core xMin] $north_edge $west_edge [$core yMax]] \
    1 [list $east_edge $north_edge [$core xMax] [$core yMax]] \
    2 [list [$core xMin] [$core yMin] $west_edge $south_edge] \
    3 [list $east_edge [$core yMin] [$core xMax] $south_edge]]

  foreach lane [dict keys $quadrants] {
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      if {[string match "g_lane?$lane?.*" [string map {\\ ""} [$inst getName]]]} {
        lappend members $inst
      }
    }
    if {![llength $members]} continue
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region {*}[dict get $quadrants $lane]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst $members {
      $group addInst $inst
    }
    lappend regions $region $group
    puts [format "regions: lane %d, %d cells in (%.2f %.2f) to (%.2f %.2f) um" $lane [llength $members] \
      {*}[lmap value [dict get $quadrants $lane] { expr {$value / double($dbu)} }]]
  }
}

global_placement -timing_driven -density $place_density

foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $global_place_db
