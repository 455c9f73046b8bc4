# Layout settings of the 1 GHz grade, over those of flow/settings.tcl

# Floorplan
# Release 1.0's die, core, rows and pins, so that the grade is a drop-in replacement.
set outline_def $::env(GRADE_OUTLINE_DEF)

# Hold stage
# OpenROAD's repair in every scene, with an incremental route.
set routed_repair_hook ""
