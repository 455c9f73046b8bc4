# Picture of the routed block for the documents

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Marks
# Instances whose names start with IMAGE_HIGHLIGHT (such as spare_) get an M9 obstruction
# 2 um around them, because highlights need the GUI. M9 holds only the supply straps,
# which stay hidden with their nets.
set marked false
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M9]
  set bloat [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![string match "$::env(IMAGE_HIGHLIGHT)*" [$inst getName]]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
      [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]
  }
  set marked true
}

# The supply straps and fillers would hide everything under them.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option [list Layers/M9 $marked] \
  -display_option {Layers/V8 false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
