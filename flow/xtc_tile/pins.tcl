# Tile pins

set block [ord::get_db_block]

# Ports of one bus, in bit order
proc bus_ports {name} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend ports [list 0 $port]
    } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> bit]} {
      lappend ports [list $bit $port]
    }
  }
  if {![llength $ports]} {
    error "pins.tcl: no port $name"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Spread ports evenly on tracks along one edge, between two fractions of its length
proc place_on_edge {ports edge layer first last} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set length [ord::microns_to_dbu 0.240]
  set track_grid [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$track_grid getGridY]
    set low [$die yMin]
    set span [$die dy]
  } else {
    set tracks [$track_grid getGridX]
    set low [$die xMin]
    set span [$die dx]
  }
  set start [expr {round($low + $first * $span)}]
  set stop [expr {round($low + $last * $span)}]
  set inside {}
  foreach track $tracks {
    if {$track >= $start && $track <= $stop} {
      lappend inside $track
    }
  }
  set count [llength $ports]
  if {$count == 1} {
    set center [expr {($start + $stop) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap track $tracks {list $track [expr {abs($track - $center)}]}]] 0 0]
    set inside [list $nearest]
  }
  set tracks_apart [expr {$count > 1 ? max(1, ([llength $inside] - 1) / ($count - 1)) : 1}]
  set index [expr {([llength $inside] - 1 - ($count - 1) * $tracks_apart) / 2}]
  foreach port $ports {
    set position [lindex $inside $index]
    switch $edge {
      west  { set location [list [expr {[$die xMin] + $length / 2}] $position] }
      east  { set location [list [expr {[$die xMax] - $length / 2}] $position] }
      south { set location [list $position [expr {[$die yMin] + $length / 2}]] }
    }
    if {$edge eq "south"} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -pin_size [lmap value $size {ord::dbu_to_microns $value}]
    incr index $tracks_apart
  }
  if {$count > 1} {
    set pitch [expr {$tracks_apart * ([lindex $tracks 1] - [lindex $tracks 0])}]
    puts "pins.tcl: $count pins on the $edge edge on $layer, [ord::dbu_to_microns $pitch] um apart"
  } else {
    puts "pins.tcl: $ports on the $edge edge on $layer"
  }
}

# Issue bus, west edge on M4
set issue {}
foreach bus {issue_valid issue_pulse issue_k issue_window issue_record} {
  lappend issue {*}[bus_ports $bus]
}
place_on_edge $issue west M4 0.02 0.98

# Results, east edge on M4
set result {}
foreach bus {result_valid result_residual result_record} {
  lappend result {*}[bus_ports $bus]
}
place_on_edge $result east M4 0.02 0.98

# Clock, reset, wake, hold and scan, south edge on M5
# Each scan chain starts and ends in its own half of the edge, so that it climbs one column of the half and returns down the other.
place_on_edge [list {scan_in[0]}] south M5 0.10 0.10
place_on_edge [list {scan_out[0]}] south M5 0.30 0.30
place_on_edge [list core_rst_n wake] south M5 0.40 0.46
place_on_edge [list core_clk] south M5 0.50 0.50
place_on_edge [list hold scan_en] south M5 0.54 0.60
place_on_edge [list {scan_out[1]}] south M5 0.70 0.70
place_on_edge [list {scan_in[1]}] south M5 0.90 0.90

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pins.tcl: port [$bterm getName] has no pin"
  }
}
