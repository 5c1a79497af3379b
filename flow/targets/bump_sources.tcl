# Bump sources for the top's IR analysis

set target_name bump_sources
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/database.tcl

# Bump plan from the floorplan document's power grid and bumps section: a
# checkerboard of 16 um pads 25 um apart, so each rail has a bump every 50 um,
# fed on the M9 straps, with 195 bumps on each rail
set pad 16.0
set pitch 25.0
set rail_pitch 50.0
set layer M9
set bumps_per_rail [setting BUMPS_PER_RAIL 195]

puts "$target_name: feed points against the top's straps and the bump plan"
set bumps_toml [input_file BUMPS_TOML signoff/xtc_top.bumps.toml]
set top_odb [input_file TOP_ODB build/xtc_top/eco4/results/6_final.odb]

# Read the feed points of each rail
set points [dict create]
set rail ""
set line_number 0
set unparsed {}
set file [open $bumps_toml]
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || $line eq {[power.sources]}} {
    continue
  }
  if {[regexp {^(\w+) = \[$} $line -> name]} {
    set rail $name
    dict set points $rail {}
  } elseif {$rail ne "" && [regexp {^\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],?$} $line -> point_layer x y]} {
    dict lappend points $rail [list $point_layer $x $y]
  } elseif {$line eq "\]"} {
    set rail ""
  } else {
    lappend unparsed "line $line_number: $line"
  }
}
close $file
judge [expr {![llength $unparsed]}] "$line_number lines of $bumps_toml read, [llength $unparsed] not understood[examples $unparsed]"

# Collect the supply nets and their straps on the bump layer
set block [load_block $top_odb]
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  dict set straps [$net getName] {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      dict lappend straps [$net getName] [lmap dbu [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {microns $block $dbu}]
    }
  }
}
judge [expr {[lsort [dict keys $points]] eq [lsort [dict keys $straps]]}] \
  "rails listed [lsort [dict keys $points]] (supply nets [lsort [dict keys $straps]])"

# Check that every point lies on a strap of its own net
puts "Feed points"
dict for {rail list} $points {
  set off {}
  set rail_straps [expr {[dict exists $straps $rail] ? [dict get $straps $rail] : {}}]
  foreach point $list {
    lassign $point point_layer x y
    set on 0
    if {$point_layer eq $layer} {
      foreach strap $rail_straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on 1
          break
        }
      }
    }
    if {!$on} {
      lappend off "$point_layer ($x, $y)"
    }
  }
  judge [expr {[llength $list] && ![llength $off]}] \
    "$rail: [llength $list] points, [llength $off] off its $layer straps[examples $off]"
}

# Group each rail's points into bumps, each within one pad
# A bump's centre is known only to within its pad, so each keeps the span
# {low high} in x and y where its centre can lie.
proc group_bumps {list} {
  global pad
  set bumps {}
  foreach point [lsort -real -index 2 [lsort -real -index 1 $list]] {
    lassign $point point_layer x y
    set placed 0
    for {set index 0} {$index < [llength $bumps]} {incr index} {
      lassign [lindex $bumps $index] x0 y0 x1 y1 count
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $pad && $ny1 - $ny0 <= $pad} {
        lset bumps $index [list $nx0 $ny0 $nx1 $ny1 [incr count]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend bumps [list $x $y $x $y 1]
    }
  }
  return [lmap bump $bumps {
    lassign $bump x0 y0 x1 y1
    list [expr {$x1 - $pad / 2}] [expr {$x0 + $pad / 2}] [expr {$y1 - $pad / 2}] [expr {$y0 + $pad / 2}]
  }]
}

puts "Bumps"
set bumps {}
dict for {rail list} $points {
  set rail_bumps [group_bumps $list]
  judge [expr {[llength $rail_bumps] == $bumps_per_rail}] \
    "$rail: [llength $rail_bumps] bumps of $pad um (the floorplan's $bumps_per_rail)"
  foreach bump $rail_bumps {
    lappend bumps [list $rail {*}$bump]
  }
}

# Split bumps into lines along one axis where their spans share a point
# Axis 0 gives columns from the x spans, axis 1 rows from the y spans.
proc lines_of {bumps axis} {
  set low [expr {1 + 2 * $axis}]
  set high [expr {2 + 2 * $axis}]
  set lines {}
  set line {}
  set common {}
  foreach bump [lsort -real -index $low $bumps] {
    set span [lrange $bump $low $high]
    if {[llength $line] && [lindex $span 0] <= [lindex $common 1]} {
      lappend line $bump
      set common [list [expr {max([lindex $common 0], [lindex $span 0])}] [expr {min([lindex $common 1], [lindex $span 1])}]]
    } else {
      if {[llength $line]} {
        lappend lines [list $common $line]
      }
      set line [list $bump]
      set common $span
    }
  }
  if {[llength $line]} {
    lappend lines [list $common $line]
  }
  return $lines
}

# Fit spans to one lattice of the pitch, and return the first index that does not fit, or -1
# The spans are sorted, and span k must hold the lattice point offset + k * pitch.
proc lattice_break {spans} {
  global pitch
  set low -1e9
  set high 1e9
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans $index] span_low span_high
    set low [expr {max($low, $span_low - $index * $pitch)}]
    set high [expr {min($high, $span_high - $index * $pitch)}]
    if {$low > $high} {
      return $index
    }
  }
  return -1
}

# Judge the lines and the bumps along each for the pitch and alternating rails
proc judge_lines {label lines axis} {
  global pitch
  set along [expr {1 - $axis}]
  set low [expr {1 + 2 * $along}]
  set high [expr {2 + 2 * $along}]
  set commons [lmap entry $lines {lindex $entry 0}]
  set break [lattice_break $commons]
  judge [expr {[llength $lines] && $break < 0}] \
    "$label: [llength $lines] lines [expr {$break < 0 ? "on a $pitch um pitch" : "off a $pitch um pitch from line $break on"}]"
  set off {}
  set repeats 0
  foreach entry $lines {
    set line [lsort -real -index $low [lindex $entry 1]]
    set break [lattice_break [lmap bump $line {lrange $bump $low $high}]]
    if {$break >= 0} {
      lappend off "at [format %.1f [lindex $line $break $low]]"
    }
    for {set index 1} {$index < [llength $line]} {incr index} {
      if {[lindex $line $index 0] eq [lindex $line [expr {$index - 1}] 0]} {
        incr repeats
      }
    }
  }
  judge [expr {[llength $lines] && ![llength $off]}] \
    "$label: bumps along each line on a $pitch um pitch, [llength $off] lines off[examples $off]"
  judge [expr {[llength $lines] && !$repeats}] "$label: rails alternate, $repeats neighbours on one rail"
}

# Check the pitch in the array and in the west strip's own column
puts "Pitch"
set array_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "xtc_tile" ? [microns $block [[$inst getBBox] xMin]] : 1e9}
}]]
set array_bumps {}
set west_bumps {}
foreach bump $bumps {
  if {[lindex $bump 2] < $array_west} {
    lappend west_bumps $bump
  } else {
    lappend array_bumps $bump
  }
}
judge_lines "array rows" [lines_of $array_bumps 1] 1
judge_lines "array columns" [lines_of $array_bumps 0] 0
set west_columns [lines_of $west_bumps 0]
judge [expr {[llength $west_columns] == 1}] "west strip: [llength $west_bumps] bumps west of the tiles, in [llength $west_columns] columns (one)"
judge_lines "west strip column" $west_columns 0

# Check that every place on the die lies within a rail pitch of a bump of each rail
puts "Cover"
set die [$block getDieArea]
lassign [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $block $dbu}] die_x0 die_y0 die_x1 die_y1
set step 5.0
foreach rail [dict keys $points] {
  set centres {}
  foreach bump $bumps {
    lassign $bump bump_rail x0 x1 y0 y1
    if {$bump_rail eq $rail} {
      lappend centres [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
  }
  set worst 0.0
  set worst_place ""
  for {set x $die_x0} {$x <= $die_x1} {set x [expr {$x + $step}]} {
    for {set y $die_y0} {$y <= $die_y1} {set y [expr {$y + $step}]} {
      set nearest 1e9
      foreach {bump_x bump_y} $centres {
        set distance [expr {hypot($x - $bump_x, $y - $bump_y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_place "([format %.0f $x], [format %.0f $y])"
      }
    }
  }
  judge [expr {[llength $centres] && $worst <= $rail_pitch}] \
    "$rail: farthest place [format %.1f $worst] um from a bump at $worst_place (at most $rail_pitch um)"
}
finish
