# xtc_top timing and marker ECO on the routed top

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Give the routed parasitics to every corner
# A SPEF read once reaches only the first corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_stage {label} {
  puts "eco.tcl: $label"
  foreach corner $::env(CORNERS) {
    puts "eco.tcl: setup at $corner, $label"
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end
    puts "eco.tcl: hold at $corner, $label"
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_stage "routed"

# Note every cell, its master and place, to find what the stages below add, resize or move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start the incremental route ahead of the clock and timing edits
# Each global_route call resets the rounds to 50 and drops -allow_congestion unless given, and the kept
# overflow of the first global route would then stop it (runs/xtc_top_grt_5.rst).
# Started after the clock re-balance, it gave the re-balance's pad nets no guide, and the detailed route
# left 129 of them open (runs/xtc_top_eco_4.rst).
source $eco_dir/grt_layers.tcl
remove_fillers
grt::set_congestion_iterations 0
grt::set_allow_congestion 1
global_route -start_incremental -congestion_iterations 0 -allow_congestion

# Re-balance the clock trees on the extracted wires, then read the constraints again, since the
# port budgets follow the tree
source $eco_dir/clock_eco.tcl
clock_eco $::env(TILE_VIEWS)/xtc_tile_slow.lib
read_sdc $::env(CONSTRAINTS_SDC)
report_stage "clock re-balanced"

# Buffer the tiles' slow outputs at the tile's edge
# A tile's result port drives its run to u_collect from the tile's own output buffer; on the
# routed wires 490 of them reached a load at over 300 ps at SS (limit 320), which repair_design
# does not mend from a macro's pin (RSZ-0075). A buffer at the port drives the run instead.
set tile_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xtc_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set slow ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[get_property $pin slew_max] > $::env(ECO_TILE_SLEW)} {
        set slow $pin
        break
      }
    }
    if {$slow eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $slow] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name tile_port_buffer_$tile_buffers -net_name tile_port_net_$tile_buffers
    incr tile_buffers
  }
}
puts "eco.tcl: $tile_buffers tile outputs buffered at the tile's edge"

# Repair slew and capacitance, then setup, then hold, against the extracted wires
set start [clock seconds]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -max_buffer_percent 5 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose
puts "eco.tcl: repairs took [expr {[clock seconds] - $start}] s"

# Find the added and resized cells
# A cell that only changed threshold voltage keeps its footprint and pins, so its wires stay.
proc footprint {master_name} {
  regsub {_(L|R|SL)$} $master_name "" base
  return $base
}
set changed {}
set changed_names [dict create]
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    dict set changed_names $name 1
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {$old_master eq $master} {
    continue
  }
  dict set changed_names $name 1
  if {[footprint $old_master] eq [footprint $master]} {
    incr vt_swaps
  } else {
    lappend changed $inst
  }
}
puts "eco.tcl: [llength $changed] cells added or resized, $vt_swaps threshold swaps"

# Legalize the changed cells alone
# Every other cell is locked, so that no routed cell moves. Buffers on long wires stand over the tiles, and
# the wider reach takes them to the channels, as in the repair at global route.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# New cells keep a site clear on each side, so that no routed cell gets a new abutting neighbour
# whose pins change its pin access (runs/xtc_top_eco_2.rst: DRT-1231 on a scan flop's SE pin).
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {1500 600}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A threshold swap that the legalizer moved needs its wires again after all
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed_names $name] && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}

# Route the changed nets globally
global_route -end_incremental -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Unroute the nets that the detailed route takes again
# ECO_REROUTE = all takes every signal net: each cell's access points then come from one pin-access
# pass, with no old via beside a new one (runs/xtc_top_eco_4.rst). ECO_REROUTE = changed takes only
# the nets of changed cells, of the re-balanced clock trees and at the flow's last markers; its routes
# stopped on DRT-1231 (runs/xtc_top_eco_3.rst).
set unroute [dict create]
set marker_nets 0
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set unroute [$net getName] $net
    }
  }
} elseif {$::env(ECO_REROUTE) eq "changed"} {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set unroute [$net getName] $net
      }
    }
  }
  dict for {name net} $::clock_eco_nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set unroute $name $net
    }
  }
  if {![file exists $::env(ECO_DRC)]} {
    error "eco.tcl: the flow's marker report $::env(ECO_DRC) is missing"
  }
  set report [open $::env(ECO_DRC)]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        puts "eco.tcl: marker net $name not found"
        continue
      }
      if {[$net getSigType] in {POWER GROUND} || [dict exists $unroute [$net getName]]} {
        continue
      }
      dict set unroute [$net getName] $net
      incr marker_nets
    }
  }
  close $report
} else {
  error "eco.tcl: ECO_REROUTE is '$::env(ECO_REROUTE)', not all or changed"
}
set wires 0
dict for {name net} $unroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco.tcl: ECO_REROUTE $::env(ECO_REROUTE): unrouted $wires nets ([dict size $unroute] taken, $marker_nets at markers)"

# Write the placed and globally routed database, from which eco_route.tcl routes in detail
write_db $::env(RESULTS_DIR)/5_5_eco.odb
puts "eco.tcl: wrote $::env(RESULTS_DIR)/5_5_eco.odb"
