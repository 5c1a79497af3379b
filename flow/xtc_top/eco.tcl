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

# The first free index for new cells named PREFIX_buffer_N and their nets PREFIX_net_N, since a second
# round's database holds the first round's
proc eco_free_index {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_buffer_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return $index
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
# With its nets, so that a net whose buffer the repair takes out is routed again
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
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
# ECO_CLOCK = rebalance re-balances the whole register tree (the first round, on the flow's wires);
# trim edits only the branches outside ECO_CLOCK_WINDOW of the mean and the tiles' and SRAMs' pins
# (a round on the ECO's own routed wires, whose clock nets keep their wires).
source $eco_dir/clock_eco.tcl
if {$::env(ECO_CLOCK) eq "rebalance"} {
  clock_eco $::env(TILE_VIEWS)/xtc_tile_slow.lib
} elseif {$::env(ECO_CLOCK) eq "trim"} {
  set handle [open $::env(ECO_TILE_MEAN)]
  set tile_mean [string trim [read $handle]]
  close $handle
  clock_trim $tile_mean $::env(ECO_CLOCK_WINDOW) 25.0 $::env(ECO_TILE_OFFSET)
} elseif {$::env(ECO_CLOCK) eq "none"} {
  puts "eco.tcl: clock trees kept as routed"
} else {
  error "eco.tcl: ECO_CLOCK is '$::env(ECO_CLOCK)', not rebalance, trim or none"
}
read_sdc $::env(CONSTRAINTS_SDC)
report_stage "clock edited ($::env(ECO_CLOCK))"

# ECO_REPAIR = 0 leaves out the tile buffers and every repair below, for a stage that only routes
# again the nets at the last route's markers; ECO_REPAIR = design repairs slew and capacitance only
set eco_repair_design [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "design"}]
set eco_repair [expr {!$eco_repair_design && (![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR))}]

# Buffer the tiles' slow outputs at the tile's edge
if {$eco_repair} {
  # A tile's result port drives its run to u_collect from the tile's own output buffer; on the
  # routed wires 490 of them reached a load at over 300 ps at SS (limit 320), which repair_design
  # does not mend from a macro's pin (RSZ-0075). A buffer at the port drives the run instead.
  set tile_buffers 0
  set tile_first [eco_free_index tile_port]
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
        -buffer_name tile_port_buffer_[expr {$tile_first + $tile_buffers}] \
        -net_name tile_port_net_[expr {$tile_first + $tile_buffers}]
      incr tile_buffers
    }
  }
  puts "eco.tcl: $tile_buffers tile outputs buffered at the tile's edge"
}

# Mend the slew pins that repair_design leaves
# repair_design stops on such nets with RSZ-0075 (makeBufferedNet failed), and the pins left are long
# runs from weak repair buffers (runs/xtc_top_signoff_3.rst: wire25082 fed by a BUFx2 over 193 um). A
# buffer driver becomes a BUFx12f of its own threshold voltage; a net whose pins span over 60 um gets a
# BUFx12f between the driver and its loads, at a third of the way, which drives all of them.
proc eco_slew_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set resized 0
  set inserted 0
  set first [eco_free_index slew]
  dict for {name net} $nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> size vt] && $master ne "BUFx12f_ASAP7_75t_$vt"} {
      replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_$vt
      incr resized
    }
    lassign [$driver getAvgXY] found x0 y0
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max $x0 {*}$xs] - [tcl::mathfunc::min $x0 {*}$xs]
      + [tcl::mathfunc::max $y0 {*}$ys] - [tcl::mathfunc::min $y0 {*}$ys]) / double($dbu)}]
    if {$span <= 60} {
      continue
    }
    set xc [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set yc [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set x [expr {($x0 + ($xc - $x0) / 3.0) / $dbu}]
    set y [expr {($y0 + ($yc - $y0) / 3.0) / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name slew_buffer_[expr {$first + $inserted}] -net_name slew_net_[expr {$first + $inserted}]
    incr inserted
  }
  puts "eco.tcl: [dict size $nets] nets over the slew limit after repair_design: $resized drivers made BUFx12f, $inserted buffers put in"
}

# Repair slew and capacitance, then setup, then hold, against the extracted wires
if {$eco_repair} {
  set start [clock seconds]
  repair_design -slew_margin 0 -cap_margin 0
  if {$::env(ECO_SLEW_DRIVERS)} {
    eco_slew_drivers
  }
  repair_timing -setup -setup_margin 0 -max_buffer_percent 5 -verbose
  # ECO_HOLD_DELAY_CELLS frees delay cells for the hold repair, which the platform's *xp* pattern bars,
  # so that one cell stands where a chain of buffers would
  if {[info exists ::env(ECO_HOLD_DELAY_CELLS)] && $::env(ECO_HOLD_DELAY_CELLS) ne ""} {
    foreach pattern $::env(ECO_HOLD_DELAY_CELLS) {
      unset_dont_use [get_lib_cells $pattern]
    }
    puts "eco.tcl: delay cells freed for the hold repair: $::env(ECO_HOLD_DELAY_CELLS)"
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose
  puts "eco.tcl: repairs took [expr {[clock seconds] - $start}] s"
} elseif {$eco_repair_design} {
  repair_design -slew_margin 0 -cap_margin 0
  puts "eco.tcl: slew and capacitance repaired only (ECO_REPAIR = design)"
} else {
  puts "eco.tcl: no repair (ECO_REPAIR = 0)"
}

# Put each new delay cell beside its loads (ECO_HOLD_DELAY_REACH, in um)
# The hold repair times the nets that it makes on wire-load models (EST-0027), since the extracted
# parasitics hold only the nets that were there before. In xtc_top_eco_8 it left HB4 delay cells at the
# driver's end of the tiles' 50 to 83 um result runs into u_collect, where such a cell's output slew
# reached 524 ps at SS and its path missed setup by 112 ps. A new delay cell whose farthest load lies
# more than the reach from its output goes to its loads' middle, so that the run's own driver drives the
# run and the delay cell a short net. A chain of them moves from its end, one cell a pass.
# The farthest load of a cell's output from that output, and the middle of its loads, in database units
proc eco_output_reach {inst} {
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  lassign [$output getAvgXY] found x0 y0
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  set far 0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  set xc [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
  set yc [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  return [list $far $xc $yc]
}

proc eco_delay_cells_to_loads {before reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved [dict create]
  for {set pass 1} {1} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
        continue
      }
      set measure [eco_output_reach $inst]
      if {![llength $measure]} {
        continue
      }
      lassign $measure far xc yc
      if {$far <= $reach * $dbu} {
        continue
      }
      # Loads spread wider than twice the reach leave the cell at their middle: it stays there.
      set x [expr {$xc - [[$inst getMaster] getWidth] / 2}]
      set y [expr {$yc - [[$inst getMaster] getHeight] / 2}]
      lassign [$inst getLocation] x1 y1
      if {abs($x - $x1) + abs($y - $y1) < $dbu} {
        continue
      }
      $inst setLocation $x $y
      dict set moved [$inst getName] 1
      incr count
    }
    if {!$count} {
      break
    }
    if {$pass >= 8} {
      error "eco.tcl: delay cells still over a reach of $reach um after $pass passes ($count moved in the last)"
    }
  }
  puts "eco.tcl: [dict size $moved] delay cells put beside their loads (reach $reach um)"
}
if {[info exists ::env(ECO_HOLD_DELAY_REACH)] && $::env(ECO_HOLD_DELAY_REACH) ne ""} {
  eco_delay_cells_to_loads $before $::env(ECO_HOLD_DELAY_REACH)
}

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
  lassign [dict get $before $name] old_master old_location old_nets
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
if {[info exists ::env(ECO_HOLD_DELAY_REACH)] && $::env(ECO_HOLD_DELAY_REACH) ne ""} {
  set over 0
  set farthest 0
  foreach inst $changed {
    if {![string match HB* [[$inst getMaster] getName]] || ![llength [set measure [eco_output_reach $inst]]]} {
      continue
    }
    set far [expr {[lindex $measure 0] / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $far)}]
    if {$far > $::env(ECO_HOLD_DELAY_REACH)} {
      incr over
    }
  }
  puts [format "eco.tcl: after legalization %d new delay cells reach farther than %s um, the farthest %.1f um" \
    $over $::env(ECO_HOLD_DELAY_REACH) $farthest]
}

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
  # A cell that the repair took out leaves its nets joined: route again those that remain
  set removed_cells 0
  dict for {name record} $before {
    if {[$block findInst $name] ne "NULL" || ![llength [lindex $record 2]]} {
      continue
    }
    incr removed_cells
    foreach net_name [lindex $record 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set unroute $net_name $net
      }
    }
  }
  puts "eco.tcl: $removed_cells cells with signal nets taken out"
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
set edge_blockages [expr {[info exists ::env(ECO_EDGE_BLOCKAGES)] && $::env(ECO_EDGE_BLOCKAGES)}]
if {$::env(ECO_MARKER_BLOCKAGES) || $edge_blockages} {
  set blockages [open $::env(RESULTS_DIR)/eco_blockages.txt w]
}
if {$edge_blockages} {
  # Keep the routes off every tile's east and west edge (ECO_EDGE_BLOCKAGES = 1), on the layers of
  # ECO_EDGE_LAYERS (M2 if not given)
  source $eco_dir/eco_edges.tcl
  set edge_layers [expr {[info exists ::env(ECO_EDGE_LAYERS)] && $::env(ECO_EDGE_LAYERS) ne "" ? $::env(ECO_EDGE_LAYERS) : "M2"}]
  puts "eco.tcl: [eco_edge_blockages $blockages $edge_layers] routing blockages along the tiles' east and west edges on $edge_layers"
}
if {$::env(ECO_MARKER_BLOCKAGES)} {
  # Keep the routes off the tiles' edges at the last markers (ECO_MARKER_BLOCKAGES = 1)
  # Each route since the flow's has left M2 wire ends 13 nm east of a tile's east edge, against the
  # abstract's M2 blockage over the tile (runs/xtc_top_eco_5.rst), and the router did not mend them. A
  # routing blockage on the marker's layer, from the tile's edge 0.1 um outwards (west at a west edge,
  # east at an east edge) and 0.2 um above and below the marker, holds the new route's wire ends off that edge; eco_route.tcl takes the blockages
  # out again once the route is done, and they leave nothing in the layout.
  if {![file exists $::env(ECO_DRC)]} {
    error "eco.tcl: the last route's marker report $::env(ECO_DRC) is missing"
  }
  set report [open $::env(ECO_DRC)]
  set text [read $report]
  close $report
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {![regexp {inst:(g_tile\S*)} $sources -> tile_name]} {
      continue
    }
    set tile [$block findInst $tile_name]
    if {$tile eq "NULL"} {
      error "eco.tcl: marker at ($x1, $y1) names $tile_name, which is not found"
    }
    # Outwards is west at a tile's west edge and east at its east edge
    set tile_box [$tile getBBox]
    if {abs($x2 * $dbu - [$tile_box xMin]) < abs($x1 * $dbu - [$tile_box xMax])} {
      set box [list [expr {round(($x1 - 0.1) * $dbu)}] [expr {round(($y1 - 0.2) * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round(($y2 + 0.2) * $dbu)}]]
    } else {
      set box [list [expr {round($x1 * $dbu)}] [expr {round(($y1 - 0.2) * $dbu)}] \
        [expr {round(($x2 + 0.1) * $dbu)}] [expr {round(($y2 + 0.2) * $dbu)}]]
    }
    if {$x2 - $x1 > 0.05} {
      error "eco.tcl: marker at ($x1, $y1) on $layer is [expr {$x2 - $x1}] um wide, not a wire end beside an edge"
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    puts $blockages "$layer $box"
    incr count
  }
  puts "eco.tcl: $count routing blockages at markers beside the tiles"
}
if {$::env(ECO_MARKER_BLOCKAGES) || $edge_blockages} {
  close $blockages
}

set wires 0
dict for {name net} $unroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco.tcl: ECO_REROUTE $::env(ECO_REROUTE): unrouted $wires nets ([dict size $unroute] taken, $marker_nets at markers)"

# Drop the tree builder's non-default rules from the nets that keep their wires (ECO_CLEAR_KEPT_NDR = 1)
# A route among kept wires judged the kept clock wires by their rule afresh: 1,659 M1 spacing markers
# named a clock net and did not clear, and it stopped on DRT-1231 at scan pins beside untouched flops
# (runs/xtc_top_eco_11.rst). The wires keep the spacing that they were drawn with.
if {[info exists ::env(ECO_CLEAR_KEPT_NDR)] && $::env(ECO_CLEAR_KEPT_NDR)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco.tcl: non-default rules taken off $cleared nets that keep their wires"
}

# Lift the routed nets' guides off the tiles' blocked layers and widen them (ECO_LIFT_SPREAD gcells)
# The incremental global route ran 26 of the closing ECO's nets over tiles on M2 and M4, and their
# detailed routes kept 1,282 shorts (runs/xtc_top_eco_12.rst).
if {[info exists ::env(ECO_LIFT_SPREAD)] && $::env(ECO_LIFT_SPREAD) > 0} {
  source $eco_dir/eco_guides.tcl
  set routed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
      lappend routed_nets $net
    }
  }
  puts "eco.tcl: [llength $routed_nets] nets without wires have guides"
  eco_lift_guides $routed_nets $::env(ECO_LIFT_SPREAD)
}

# Write the placed and globally routed database, from which eco_route.tcl routes in detail
write_db $::env(RESULTS_DIR)/5_5_eco.odb
puts "eco.tcl: wrote $::env(RESULTS_DIR)/5_5_eco.odb"
