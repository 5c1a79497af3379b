# Bump sources for sign-off

# Reads a database with the power grid (BUMP_ODB) and writes the power.sources
# table (BUMP_TOML). Each bump feeds its rail through every M9 strap under its
# pad, at points 4 um apart along the strap.
read_db $::env(BUMP_ODB)
source [file join [file dirname [info script]] geometry.tcl]

# Collect the M9 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  set net [[ord::get_db_block] findNet $rail]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict lappend straps $rail [list $x [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  puts "bumps.tcl: [llength [dict get $straps $rail]] M9 straps on $rail"
}

# Lay out the bumps
# Column 0 is the west strip's own column, and the rails alternate along
# every row and column.
set columns [concat [list $bump_west_column] $bump_columns]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < [llength $bump_rows]} {incr row} {
  set y [lindex $bump_rows $row]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap [dict get $straps $rail] {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) > $bump_pad / 2} {
        continue
      }
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $bottom || $point_y > $top} {
          continue
        }
        dict lappend points $rail [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr found
      }
    }
    if {!$found} {
      error "bumps.tcl: no $rail strap under the bump at $x $y"
    }
    dict incr bumps $rail
  }
}

# Write the table
set out [open $::env(BUMP_TOML) w]
puts $out "# xtc_top bump feed points, written by flow/xtc_top/bumps.tcl"
puts $out ""
puts $out "\[power.sources\]"
foreach rail {VDD VSS} {
  puts $out "$rail = \["
  puts $out "  [join [dict get $points $rail] ",\n  "]"
  puts $out "\]"
  puts "bumps.tcl: [dict get $bumps $rail] $rail bumps, [llength [dict get $points $rail]] points"
}
close $out
