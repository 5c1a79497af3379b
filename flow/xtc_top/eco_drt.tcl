# xtc_top detailed route of an ECO database, started again after DRT-1231 stops

# Route in detail with the flow's arguments and the marker report of every pass. The kit has no
# antenna rules, so no antenna round follows.
# The router stops (DRT-1231) on a pin that it counts into a worker although none of the pin's access
# points lies in the worker's box, as on scan pins beside the ECO's buffers: the wires of every net on the
# named pins' cells then go, and the route starts again, up to ECO_DRT_ATTEMPTS times
# (runs/xtc_top_eco_3.rst: three attempts each stopped on a scan pin).
proc eco_detailed_route {label} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$label.rpt -verbose 1 -drc_report_iter_step 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  lappend route_args -droute_end_iter $::env(ECO_DRT_ITERATIONS)
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $::env(REPORTS_DIR)/${label}_route_$attempt.log
    utl::teeFileBegin $attempt_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set text [read [set handle [open $attempt_log]]]
    close $handle
    # Several threads can stop at once, each on its own pin: take every pin named.
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $text]]
    if {$attempt >= $::env(ECO_DRT_ATTEMPTS) || ![llength $pins]} {
      error "eco_drt.tcl: detailed route ($label) failed: $message"
    }
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_drt.tcl: detailed route ($label) failed on $pin, whose cell is not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "eco_drt.tcl: $label attempt $attempt stopped at $pin, unrouted [$net getName]"
        }
      }
    }
  }
}
