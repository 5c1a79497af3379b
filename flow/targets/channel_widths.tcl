# Channel widths of the top

set target_name channel_widths
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/database.tcl

# Widths from the floorplan document's top floorplan section, in um as
# printed there. Each must match to the digits given, so 18.3 covers 18.25 to
# 18.35.
set widths {
  tile_channel_x 9.990
  tile_channel_y 9.180
  west_edge_gap 3.024
  sram_channel 18.3
  sram_array_gap 6.2
  sram_spacing 4.56
  east_strip 24.246
  south_strip 12.960
  core_margin 1.08
}

# The specification's widest plain channel between tiles
set max_tile_channel [setting MAX_TILE_CHANNEL_UM 10.0]

puts "$target_name: gaps between tiles, SRAMs and the die and core edges"
set top_odb [input_file TOP_ODB build/xtc_top/eco4/results/6_final.odb]
set block [load_block $top_odb]

# Compare a set of measured gaps with the document's width
proc judge_width {label key gaps} {
  global widths
  set wanted [dict get $widths $key]
  set decimals [string length [lindex [split $wanted .] 1]]
  set tolerance [expr {0.5 * pow(10, -$decimals) + 1e-6}]
  if {![llength $gaps]} {
    judge 0 "$label: no gap found (document $wanted um)"
    return
  }
  set low [tcl::mathfunc::min {*}$gaps]
  set high [tcl::mathfunc::max {*}$gaps]
  set measured "[format %.3f $low] um"
  if {[llength $gaps] > 1} {
    set measured "[format %.3f $low] to [format %.3f $high] um over [llength $gaps] gaps"
  }
  judge [expr {abs($low - $wanted) <= $tolerance && abs($high - $wanted) <= $tolerance}] \
    "$label: $measured (document $wanted um)"
}

proc boxes_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend found [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $block $dbu}]
    }
  }
  return $found
}

# Gaps from each box to its nearest neighbour east (axis 0) or north (axis 1)
# that overlaps it across the axis
proc neighbour_gaps {boxes axis} {
  set gaps {}
  set across [expr {1 - $axis}]
  foreach box $boxes {
    set nearest ""
    foreach other $boxes {
      if {[lindex $other $across] >= [lindex $box [expr {$across + 2}]]
        || [lindex $other [expr {$across + 2}]] <= [lindex $box $across]} {
        continue
      }
      set gap [expr {[lindex $other $axis] - [lindex $box [expr {$axis + 2}]]}]
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
      }
    }
    if {$nearest ne ""} {
      lappend gaps $nearest
    }
  }
  return $gaps
}

proc edge {boxes index function} {
  return [tcl::mathfunc::$function {*}[lmap box $boxes {lindex $box $index}]]
}

# Find the tiles and SRAMs
set tiles [boxes_of $block xtc_tile]
set srams [boxes_of $block fakeram_256x128]
judge [expr {[llength $tiles] > 0}] "[llength $tiles] xtc_tile instances found"
judge [expr {[llength $srams] > 0}] "[llength $srams] fakeram_256x128 instances found"
if {![llength $tiles] || ![llength $srams]} {
  finish
}
set die [$block getDieArea]
set die_box [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $block $dbu}]
set core [$block getCoreArea]
set core_box [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $block $dbu}]

# Channels between tiles
puts "Tile array"
set across [neighbour_gaps $tiles 0]
set along [neighbour_gaps $tiles 1]
judge_width "channels between tile columns" tile_channel_x $across
judge_width "channels between tile rows" tile_channel_y $along
set widest [tcl::mathfunc::max {*}$across {*}$along]
judge [expr {$widest <= $max_tile_channel}] \
  "widest channel between tiles [format %.3f $widest] um (at most $max_tile_channel um)"

# West strip, split into the SRAM columns
puts "West strip"
set west_x [edge $srams 0 min]
set west_column {}
set east_column {}
foreach sram $srams {
  if {abs([lindex $sram 0] - $west_x) < 1e-6} {
    lappend west_column $sram
  } else {
    lappend east_column $sram
  }
}
judge [expr {[llength $west_column] && [llength $east_column]}] \
  "two SRAM columns of [llength $west_column] and [llength $east_column]"
judge_width "die edge to the west SRAM column" west_edge_gap [list [expr {$west_x - [lindex $die_box 0]}]]
if {[llength $east_column]} {
  judge_width "channel between the SRAM columns" sram_channel \
    [list [expr {[edge $east_column 0 min] - [edge $west_column 2 max]}]]
  judge_width "east SRAM column to the tile array" sram_array_gap \
    [list [expr {[edge $tiles 0 min] - [edge $east_column 2 max]}]]
}
judge_width "spacing of the SRAMs in a column" sram_spacing [neighbour_gaps $srams 1]

# East and south strips and the core margin
puts "Strips and core"
judge_width "east strip, tile array to the die edge" east_strip [list [expr {[lindex $die_box 2] - [edge $tiles 2 max]}]]
judge_width "south strip, die edge to the tile array" south_strip [list [expr {[edge $tiles 1 min] - [lindex $die_box 1]}]]
judge_width "core margin on each side" core_margin [list \
  [expr {[lindex $core_box 0] - [lindex $die_box 0]}] [expr {[lindex $core_box 1] - [lindex $die_box 1]}] \
  [expr {[lindex $die_box 2] - [lindex $core_box 2]}] [expr {[lindex $die_box 3] - [lindex $core_box 3]}]]
finish
