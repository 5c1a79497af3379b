# Hold and clock-slew ECO on the routed tile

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

# Extract the routed parasitics and give them to every corner
# A SPEF read once reaches only the first corner, and fast-corner hold would then read several ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_hold {label} {
  foreach corner $::env(CORNERS) {
    puts "eco.tcl: hold at $corner, $label"
    report_checks -path_delay min -corner $corner -group_path_count 8 -format end
  }
  report_worst_slack -min
}

report_hold "routed"

# Note every cell and its master, to find what the repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route ahead of every edit
remove_fillers
global_route -start_incremental

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Move far clock sinks to the nearest leaf of their gated branch
# The tree builder hung result_residual[2] on a leaf 83 um away among the result_record flops, which left its
# clock pin 77 ps of slew at TT. A leaf of the same clock gate stands beside it, at the same depth of the tree.
# Only sinks beyond 75 um move, since every other clock pin had 43 ps or less.
set units [$block getDbUnitsPerMicron]
set leaf_reach [expr {75 * $units}]
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} {
    continue
  }
  set leaf_net [[$leaf findITerm Y] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [$leaf_net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match SDF* [[$sink getMaster] getName]]} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    set reach [expr {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)}]
    if {$reach <= $leaf_reach} {
      continue
    }

    # Find the net out of the branch's clock gate, then its leaves
    set branch [[$leaf findITerm A] getNet]
    set driver [driver_inst $branch]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set branch [[$driver findITerm A] getNet]
      set driver [driver_inst $branch]
    }
    set nearest $leaf
    set nearest_reach $reach
    set frontier [list $branch]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend frontier $output
        lassign [$buffer getLocation] x y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {[string match clkbuf_leaf_* [$buffer getName]] && $distance < $nearest_reach} {
          set nearest $buffer
          set nearest_reach $distance
        }
      }
    }
    if {$nearest eq $leaf} {
      continue
    }
    set nearest_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $nearest_net
    puts "eco.tcl: moved [$sink getName] from [$leaf getName] ([format %.1f [expr {double($reach) / $units}]] um)\
      to [$nearest getName] ([format %.1f [expr {double($nearest_reach) / $units}]] um)"
  }
}

# Repair hold against the extracted parasitics
# Only hold is repaired: setup met at sign-off, and a setup move could resize cells on clean wires.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Find the added and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco.tcl: [llength $changed] cells added or resized"

# Legalize the changed cells alone
# Every other cell is locked, so that no routed cell moves.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets globally, then every net again in detail from its guides
# A detailed route over the old wires, with only the changed nets unrouted, reached 484,000 markers at 30% of
# its first pass, so every signal wire is dropped and the router starts from the guides, which only the
# changed nets have new.
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco.tcl: $unrouted signal nets unrouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Check hold on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_hold "after the ECO"
report_worst_slack -max

# Report the worst clock-pin slew
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "eco.tcl: worst clock-pin slew [format %.1f $worst_slew] ps at $worst_pin"
