# xtc_top check that the clock re-balance's pads stand at the pins they drive

# A pad's output net is not in the extracted parasitics that the re-balance times, so a pad must stand at
# its load. Pads placed at a macro's origin drove 41 um runs to the tiles' clock pins and 86 to 101 um
# runs to two SRAMs' (runs/xtc_top_eco_5.rst), which sign-off timed and the re-balance did not.
# ECO_PAD_REACH gives the reach in um for each round's pads by their prefix: clock_eco for the first
# round's re-balance, clock_trim for the second round's trim. A round checks the pads it inherits as well,
# at the reach of the round that put them there, since their routed nets were in the parasitics that the
# later round timed.
read_db $::env(PADS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reaches $::env(ECO_PAD_REACH)
if {[llength $reaches] % 2 || ![llength $reaches]} {
  error "eco_pads.tcl: ECO_PAD_REACH must list a prefix and a reach for each round: '$reaches'"
}
set pads 0
set far {}
set worst 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(clock_(eco|trim))_[0-9]+_buffer_[0-9]+$} [$inst getName] -> prefix]} {
    continue
  }
  if {![dict exists $reaches $prefix]} {
    error "eco_pads.tcl: no reach for the $prefix pads ([$inst getName]) in ECO_PAD_REACH '$reaches'"
  }
  set reach [dict get $reaches $prefix]
  incr pads
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    error "eco_pads.tcl: pad [$inst getName] has no output net"
  }
  lassign [$output getAvgXY] found x y
  if {!$found} {
    error "eco_pads.tcl: pad [$inst getName] output has no shape"
  }
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    lassign [$load getAvgXY] found lx ly
    if {!$found} {
      error "eco_pads.tcl: load [[$load getInst] getName]/[[$load getMTerm] getName] has no shape"
    }
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend far [format "%s->%s/%s %.1f um" [$inst getName] [[$load getInst] getName] \
        [[$load getMTerm] getName] $distance]
    }
  }
}
if {$pads == 0} {
  error "eco_pads.tcl: no clock re-balance pad in $::env(PADS_ODB)"
}
puts [format "eco_pads.tcl: %d pads, farthest load %.1f um, reach %s" $pads $worst $reaches]
if {[llength $far]} {
  error "eco_pads.tcl: [llength $far] pad loads beyond their reach in $::env(PADS_ODB): [lrange $far 0 19]"
}
puts "eco_pads.tcl: every pad load within its reach ($reaches um) in $::env(PADS_ODB)"
