# xtc_top repair on the global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_route.odb 5_1_grt_route.sdc
source_step_tcl PRE GLOBAL_ROUTE
set block [ord::get_db_block]

# Route the repaired nets without extra rounds and keep the overflow
# Each global_route call resets the rounds to 50 and drops -allow_congestion unless given. The flow's bare
# -start_incremental and -end_incremental calls therefore routed each repaired net with up to 50 rounds over
# the kept overflow (four minutes for each 1,000 nets) and stopped on GRT-0116 (runs/xtc_top_grt_3.rst).
# Two rounds still took two seconds for each hold buffer, since each round reroutes the congested gcells.
set incremental_rounds 0

proc report_stage {label} {
  puts "grt_repair.tcl: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "grt_repair.tcl: [llength [[ord::get_db_block] getInsts]] instances"
}

# Report register and tile-pin clock arrivals at the slow corner
proc report_clock_balance {label} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {!$count} {
    puts "grt_repair.tcl: $label: no core_clk register"
    return
  }
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts [format "grt_repair.tcl: %s: %d core_clk registers from %.1f to %.1f ps, mean %.1f, 5th to 95th percentile %.1f to %.1f" \
    $label $count [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / $count}] \
    [lindex $arrivals [expr {int(0.05 * $count)}]] [lindex $arrivals [expr {int(0.95 * $count)}]]]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "xtc_tile"} {
      lappend pins [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]
    }
  }
  if {[llength $pins]} {
    set pins [lsort -real $pins]
    puts [format "grt_repair.tcl: %s: %d tile clock pins from %.1f to %.1f ps" \
      $label [llength $pins] [lindex $pins 0] [lindex $pins end]]
  }
}

# Legalize and route the repaired nets
# repair_design buffers long wires along their Steiner trees, which cross the tiles, and the placer's default
# reach (500 sites, 100 rows) left 13 such buffers without a site. The wider reach takes them to the
# channels, up to half a tile away.
proc legalize_and_route {label} {
  global incremental_rounds
  global_route -start_incremental -congestion_iterations $incremental_rounds -allow_congestion
  detailed_placement -max_displacement {1500 600}
  global_route -end_incremental -congestion_iterations $incremental_rounds -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
}

# Read the port budgets again from the routed clock wires
# The constraints take the mean arrival of the built tree, so the parasitics come first.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
grt::set_congestion_iterations $incremental_rounds
grt::set_allow_congestion 1
report_stage "global route, before repair"
report_clock_balance "global route"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair slew, capacitance and fanout
set start [clock seconds]
repair_design_helper
puts "grt_repair.tcl: repair_design took [expr {[clock seconds] - $start}] s"
legalize_and_route repair_design

# Repair setup and hold at both corners
estimate_parasitics -global_routing
report_stage "after repair_design"
set start [clock seconds]
repair_timing_helper -max_buffer_percent 50
puts "grt_repair.tcl: repair_timing took [expr {[clock seconds] - $start}] s"
legalize_and_route repair_timing

estimate_parasitics -global_routing
report_stage "after repair_timing"

# Write the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
