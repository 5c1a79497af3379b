# xtc_top route of the nets that the ECO's detailed route left open

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_drt.tcl]
read_db $::env(RESULTS_DIR)/5_6_eco_route.odb
set block [ord::get_db_block]

# Find every signal net of two pins or more that has no wire
# clock_eco.tcl makes its pad nets before eco.tcl starts the incremental global route, so those nets get
# no guide, and the detailed router leaves a net without a guide open unless its pins share a gcell
# (runs/xtc_top_eco_4.rst: 129 pad nets, all open, found by signoff's parasitics check).
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open $net
  }
}
puts "eco_patch.tcl: [llength $open] signal nets open"

if {[llength $open]} {
  # Route the open nets globally
  # With one pin of each taken off and put back, the incremental global route gave these nets no guide
  # (runs/xtc_top_eco_4.rst); it does route nets made after its start, as the repairs' nets. Each open
  # net is therefore made again: a new net takes its pins, its type and rule, and then its name.
  remove_fillers
  source [file join [file dirname [file normalize [info script]]] grt_layers.tcl]
  grt::set_congestion_iterations 0
  grt::set_allow_congestion 1
  global_route -start_incremental -congestion_iterations 0 -allow_congestion
  set remade {}
  foreach net $open {
    set name [$net getName]
    foreach bterm [$net getBTerms] {
      error "eco_patch.tcl: open net $name reaches port [$bterm getName]"
    }
    set new [odb::dbNet_create $block "${name}_eco_patch"]
    $new setSigType [$net getSigType]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $new setNonDefaultRule $rule
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    odb::dbNet_destroy $net
    $new rename $name
    lappend remade $new
  }
  set open $remade
  global_route -end_incremental -congestion_iterations 0 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt
  set unguided 0
  foreach net $open {
    if {![llength [$net getGuides]]} {
      incr unguided
      puts "eco_patch.tcl: [$net getName] still has no guide"
    }
  }
  if {$unguided} {
    error "eco_patch.tcl: $unguided open nets got no guide"
  }

  # Route them in detail among the kept wires, then fill again
  eco_detailed_route patch
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Check that no signal net of two pins or more is left without a wire
set left 0
foreach net $open {
  if {[$net getWire] eq "NULL"} {
    incr left
    puts "eco_patch.tcl: [$net getName] is still open"
  }
}
if {$left} {
  error "eco_patch.tcl: $left nets still open"
}

# Write the database, which the flow's final report extracts again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_patch.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
