# xtc_top die and core

source [file join [file dirname [info script]] geometry.tcl]

# Size the die from the tile outline
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$core_margin_x $core_margin_y $core_right $core_top"

# Report the strips
puts [format "xtc_top: tile %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $die_width $die_height]
puts [format "xtc_top: west strip %.3f um, tile channels %.3f x %.3f um, east strip %.3f um, south strip %.3f um" \
  $array_x $channel_x $channel_y [expr {$die_width - $array_x - $array_width}] $array_y]
