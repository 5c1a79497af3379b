# Floorplan and scan check

# Expects CHECK_ODB (the placed database), LEVEL_TARGETS (the level's targets) and FLOW_VARS (the flow's vars.tcl).
source $::env(FLOW_VARS)
source $::env(LEVEL_TARGETS)
read_db $::env(CHECK_ODB)
puts "check_floorplan.tcl: $::env(CHECK_ODB) against $::env(LEVEL_TARGETS)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {passed text} {
  upvar #0 failures failures
  if {$passed} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan.tcl: no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
    || [string match TAPCELL* [[$inst getMaster] getName]]
    || [string match FILLER* [[$inst getMaster] getName]]
    || [string match DECAP* [[$inst getMaster] getName]]}]
}

# Follow a net through buffers and inverters to the pins and ports that it finally reaches
proc reached_loads {net} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current in $visited} {
      continue
    }
    lappend visited $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Follow a net back through buffers and inverters to the pin or port that drives it
proc source_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Check the outline and the flow's floorplan settings
puts "Outline"
set die [$block getDieArea]
set core [$block getCoreArea]
puts "  die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"
set die_setting [lmap value $::env(DIE_AREA) {ord::microns_to_dbu $value}]
set core_setting [lmap value $::env(CORE_AREA) {ord::microns_to_dbu $value}]
result [expr {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] \
  "die equals DIE_AREA ($::env(DIE_AREA))"
set inset [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set core_margin [ord::microns_to_dbu $core_margin_um]
set margin_kept 1
foreach side $inset {
  if {$side < $core_margin} {
    set margin_kept 0
  }
}
result $margin_kept "core margin at least $core_margin_um um on every side ([lmap side $inset {microns $side}])"
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect - $aspect_ratio) <= 0.05 * $aspect_ratio}] \
  "core height over width [format %.3f $aspect], within 5% of $aspect_ratio"

# Check utilization
puts "Utilization"
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_band low high
result [expr {$utilization >= $low && $utilization <= $high}] \
  "utilization [format %.1f $utilization]% within $low% to $high% (start at $target_utilization%)"

# Check keep-outs
puts "Keep-outs"
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr intruders
  }
  foreach keepout $keepouts {
    lassign [lmap value $keepout {ord::microns_to_dbu $value}] x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
    }
  }
}
result [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
result [expr {$intruders == 0}] "no instance in the core margin or the [llength $keepouts] keep-out boxes ($intruders found)"

# Check macro orientations
puts "Macros"
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set orient [$inst getOrient]
  result [expr {$orient in $macro_orientations}] "[$inst getName] is $orient, allowed $macro_orientations"
}
if {!$macros} {
  puts "  none"
}

# Check pin sides and layers
puts "Pins"
set edge_faults {}
set layer_faults {}
set pins_per_edge [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend edge_faults "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge ""
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {$edge ne $wanted} {
        lappend edge_faults "$name on [expr {$edge eq {} ? {no edge} : $edge}], wanted $wanted"
      } else {
        dict incr pins_per_edge $edge
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend layer_faults "$name on $layer"
      }
    }
  }
}
puts "  [dict get $pins_per_edge west] west, [dict get $pins_per_edge east] east, [dict get $pins_per_edge south] south, [dict get $pins_per_edge north] north"
result [expr {![llength $edge_faults]}] "every signal pin on its edge [lrange $edge_faults 0 4]"
result [expr {![llength $layer_faults]}] "every signal pin on $pin_layers [lrange $layer_faults 0 4]"

# Check routing and supply layers against the level's top layer
puts "Layers"
set top [layer_number $top_layer]
result [expr {[layer_number $::env(MAX_ROUTING_LAYER)] <= $top}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) at or below $top_layer"
foreach setting {IO_PLACER_H IO_PLACER_V} {
  result [expr {[layer_number $::env($setting)] <= $top}] "$setting $::env($setting) at or below $top_layer"
}
set high_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result [expr {$high_shapes == 0}] "no supply strap above $top_layer ($high_shapes found)"
result [expr {$supply_pin_layers eq [list $supply_pin_layer]}] "supply pins on $supply_pin_layer (found $supply_pin_layers)"

# Check Vt mix and flops
puts "Cells"
set logic 0
set slvt 0
set plain_flops {}
set scan_flops {}
set gates {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  incr logic
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      lappend plain_flops [$inst getName]
    } else {
      lappend scan_flops $inst
    }
  }
  if {[string match ICG* $master]} {
    lappend gates $inst
  }
}
set slvt_pct [expr {100.0 * $slvt / $logic}]
result [expr {$slvt_pct <= $max_slvt_pct}] "SLVT [format %.1f $slvt_pct]% of $logic cells, at most $max_slvt_pct%"
result [expr {![llength $plain_flops]}] "every flop a scan flop ([llength $scan_flops] scan, [llength $plain_flops] plain [lrange $plain_flops 0 2])"
set gated 0
foreach flop $scan_flops {
  lassign [source_driver [[$flop findITerm CLK] getNet]] kind clock
  if {$kind eq "pin" && [string match ICG* [[[$clock getInst] getMaster] getName]]} {
    incr gated
  }
}
set gated_pct [expr {[llength $scan_flops] ? 100.0 * $gated / [llength $scan_flops] : 0.0}]
result [expr {$gated_pct >= $min_gated_flops_pct}] \
  "flops behind clock gates [format %.1f $gated_pct]% ($gated), at least $min_gated_flops_pct%"

# Check clock gate test enables
puts "Clock gates"
set scan_enable [$block findBTerm $scan_enable_port]
set stray {}
foreach gate $gates {
  if {[source_driver [[$gate findITerm SE] getNet]] ne [list port $scan_enable]} {
    lappend stray [$gate getName]
  }
}
result [expr {![llength $stray]}] "[llength $gates] clock gates with SE on $scan_enable_port [lrange $stray 0 4]"

# Check scan enables of the flops and trace the chains
puts "Scan chains"
set stray {}
foreach flop $scan_flops {
  if {[source_driver [[$flop findITerm SE] getNet]] ne [list port $scan_enable]} {
    lappend stray [$flop getName]
  }
}
result [expr {![llength $stray]}] "every scan flop with SE on $scan_enable_port ([llength $stray] not [lrange $stray 0 2])"
set on_chain {}
set lengths {}
set chain_outputs [lmap chain $scan_chains {lindex $chain 1}]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set ended 0
  set broken ""
  while {$length <= [llength $scan_flops]} {
    set next [reached_loads $net]
    set scan_inputs {}
    set outputs {}
    foreach entry $next {
      lassign $entry kind load
      if {$kind eq "port"} {
        if {[$load getName] in $chain_outputs} {
          lappend outputs [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend scan_inputs $load
      }
    }
    if {[llength $scan_inputs] == 1 && ![llength $outputs]} {
      set flop [[lindex $scan_inputs 0] getInst]
      lappend on_chain [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {$outputs eq [list $scan_out] && ![llength $scan_inputs]} {
      set ended 1
      break
    } else {
      set broken "after $length flops it reaches [llength $scan_inputs] scan inputs and ports {$outputs}"
      break
    }
  }
  lappend lengths $length
  if {$require_chains} {
    result $ended "chain $scan_in to $scan_out, $length flops $broken"
  } else {
    puts "  note  chain $scan_in to $scan_out not required yet: $length flops $broken"
  }
}
if {$require_chains} {
  set unique [llength [lsort -unique $on_chain]]
  result [expr {$unique == [llength $on_chain] && $unique == [llength $scan_flops]}] \
    "every scan flop on exactly one chain ($unique of [llength $scan_flops])"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "chains balanced (lengths $lengths)"
}

# Report the verdict
if {$failures} {
  puts "check_floorplan.tcl: FAIL, $failures violations"
  exit 1
}
puts "check_floorplan.tcl: PASS"
