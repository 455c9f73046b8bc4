# Layout settings of the four-lane derivative, over those of flow/settings.tcl

# Floorplan
# A new outline from the derivative's synthesis at the starting utilization and ratio of
# flow/settings.tcl. Each lane's row of macros stands at the outer end of its quadrant.
set outline_def ""

# Hold stage
# OpenROAD's repair in every scene, with an incremental route.
set routed_repair_hook ""

# Placement
# A centre channel of 16 um for the feedthrough's flops under their pins, and a middle
# one of 12 um for the intake and output assembler at the side spans.
set lane_channels {16.0 12.0}
