# Routed tile picture

source $::env(FLOW_VARS)
read_db $::env(PICTURE_ODB)

# Draw cells, the M5 straps and the signal wires
save_image -resolution 0.15 \
  -display_option {Layers/* true} \
  -display_option {Nets/* true} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/* false} \
  $::env(PICTURE_FILE)
puts "picture.tcl: wrote $::env(PICTURE_FILE)"
