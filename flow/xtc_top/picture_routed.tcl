# Routed top picture

source $::env(FLOW_VARS)
read_db $::env(PICTURE_ODB)

# Draw cells, macros and signal wires; the supply mesh on M8 and M9 would cover the die
save_image -resolution 0.5 \
  -display_option {Layers/* true} \
  -display_option {Nets/* true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/* false} \
  $::env(PICTURE_FILE)
puts "picture_routed.tcl: wrote $::env(PICTURE_FILE)"
