# Picture of the routed block for the documents

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps and fillers would hide everything under them.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
