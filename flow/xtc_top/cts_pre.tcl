# Top clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock default of 51 ohm/um is nearly three times M5's 19.
set_wire_rc -clock -layer M5

# Take the macros off core_clk
# The tree builder would put the SRAMs and tiles on one macro tree with the
# clock gates, whose branches it pads to the tiles' internal latency.
# cts_post.tcl gives the tiles a tree of their own, balanced to their
# internal registers, and hangs the SRAMs on the register tree.
set released 0
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      [$inst findITerm clk] disconnect
      incr released
    }
    xtc_tile {
      [$inst findITerm core_clk] disconnect
      incr released
    }
  }
}
puts "cts_pre.tcl: $released macro clock pins taken off the clock net"

# Split a list of clock pins into local clusters
# Halve at the median of the longer side until a cluster has at most
# clone_sinks pins and spans at most clone_span um in x plus y.
# The flow sources this file inside a procedure, so the limits are global.
set ::clone_sinks 96
set ::clone_span 60.0
proc split_sinks {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength $sinks] <= $::clone_sinks && $width + $height <= $::clone_span * $dbu} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_sinks [lrange $sorted $half end]]]
}

# Clone wide clock gates
# A gate whose registers spread over the die gets a copy beside each local
# cluster of them, so that every gated tree stays short; the copies share
# the gate's clock, enable and test enable.
set cloned 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set clusters [split_sinks $sinks]
  set part 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $cluster]}]
    set centre_y [expr {$sum_y / [llength $cluster]}]
    if {$part == 0} {
      $gate setLocation $centre_x $centre_y
      incr part
      continue
    }
    set name "[$gate getName]_split$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_split$part"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr part
    incr cloned
  }
}
puts "cts_pre.tcl: [llength $gates] clock gates, $cloned copies added"

# Buffer the enables that now reach every copy, and every wire longer than
# 170 um, below which the resizer finds a run slower: scan, reset and ready
# ports cross up to 600 um of the top, and placement left them on two or
# three long runs of about 100 ps each. Legalize.
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 170
detailed_placement
