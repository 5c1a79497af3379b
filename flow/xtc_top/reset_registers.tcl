# Reset port registers in the south strip

source [file join [file dirname [info script]] geometry.tcl]

# Place the registers that take core_rst_n straight from its pin
# The pin sits below the west strip's channel, beside the input streams'
# ready registers. The skids' blocking registers would follow their buffers'
# control to the middle of the east edge, about 680 um from the pin, which
# leaves no room for the reset's half-period budget. Their own paths run
# from a register to the buffer pops (a whole period) and to TVALID (the
# output budget), so they go into the south strip, between the pin and the
# east edge. Halfway along, the placed slack was +168 ps on the reset and
# -31 ps on TVALID, and either moves about 0.75 ps a micron, so they sit 85%
# of the way. The reset pipeline's first register goes beside the pin. They
# stay firm through the global placement with the pins and are legalized
# with the rest.
set reset_x [expr {$sram_west_x + $sram_width + $sram_channel / 2}]
set blocking_x [expr {$reset_x + 0.85 * ($die_width - $reset_x)}]
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] / double($dbu)}]
set reset_registers [list \
  u_reset_pipe/south_first* $reset_x \
  u_state_skid/port_blocked* $blocking_x \
  u_compensated_skid/port_blocked* [expr {$blocking_x + 2.0}]]

# Move each register to its place, one row above the core's edge
foreach {pattern x} $reset_registers {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set site_x [expr {$core_margin_x + [snap [expr {$x - $core_margin_x}] $site_width]}]
    set site_y [expr {$core_margin_y + 2 * $row_height}]
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "reset_registers.tcl: %s at (%.3f, %.3f)" [$inst getName] $site_x $site_y]
    incr found
  }
  if {$found != 1} {
    error "reset_registers.tcl: $found instances match $pattern"
  }
}
