# xtc_top hook after global placement

# Release the reset port registers for legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(u_reset_pipe/south_first|u_(state|compensated)_skid/port_blocked)} $name]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 3} {
  error "place_release.tcl: $released reset registers released, not 3"
}
puts "place_release.tcl: $released reset registers released"
