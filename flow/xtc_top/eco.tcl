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

# Note every cell and its master, to find what the repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route ahead of the timing edits
# Each global_route call resets the rounds to 50 and drops -allow_congestion unless given, and the kept
# overflow of the first global route would then stop it (runs/xtc_top_grt_5.rst).
source $eco_dir/grt_layers.tcl
remove_fillers
grt::set_congestion_iterations 0
grt::set_allow_congestion 1
global_route -start_incremental -congestion_iterations 0 -allow_congestion

# Repair slew and capacitance, then setup, then hold, against the extracted wires
set start [clock seconds]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -max_buffer_percent 5 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose
puts "eco.tcl: repairs took [expr {[clock seconds] - $start}] s"

# Find the added and resized cells
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
puts "eco.tcl: [llength $changed] cells added or resized"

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
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {1500 600}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets globally
global_route -end_incremental -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Unroute every net of a changed cell, and every net at a marker that the flow's route left
# The detailed router keeps the other wires and routes only the unrouted nets and the markers' regions.
set unroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set unroute [$net getName] $net
    }
  }
}
set changed_nets [dict size $unroute]
set marker_nets 0
if {[file exists $::env(ECO_DRC)]} {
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
  error "eco.tcl: the flow's marker report $::env(ECO_DRC) is missing"
}
dict for {name net} $unroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco.tcl: unrouted $changed_nets nets of changed cells and $marker_nets nets at markers"

# Route in detail
# Each detailed route of the top passes over the whole die again, so one serves the timing repair and the
# markers. The kit has no antenna rules, so no antenna round follows.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -droute_end_iter $::env(ECO_DRT_ITERATIONS)
detailed_route {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database, which the flow's final report extracts again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
