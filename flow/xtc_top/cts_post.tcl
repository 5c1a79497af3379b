# Top clock tree after the builder

set block [ord::get_db_block]

# Clock arrival at the slow corner
set_propagated_clock [all_clocks]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Place a clock buffer between two nets
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# New clock net
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer a straight run of wire every 100 um and return the far end's net
# Closer repeaters add more buffer delay than they save in the wire.
proc clock_run {prefix master net x0 y0 x1 y1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / (100.0 * $dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set next [clock_net ${prefix}_$step]
    clock_buffer ${prefix}_buffer_$step $master $x $y $net $next
    set net $next
  }
  return $net
}

# Put a chain of delay buffers in front of a set of clock pins
proc delay_chain {prefix master count net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set output [clock_net ${prefix}_$index]
    clock_buffer ${prefix}_buffer_$index $master $x $y $input $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Balance the register trees
# The tree builder balances gated branches against free ones coarsely: the
# free registers of the output buffers came 100 to 200 ps before the gated
# ones, and their ready ports missed by as much. Each clock's tree is walked
# from its port, one depth at a time, and every branch is delayed at its
# input by the whole buffers that keep its latest register at or before the
# target, the clock's latest register arrival. A branch that
# a higher pad has already brought up takes no more, so that a pad stands as
# high in the tree as it can, and the last level leaves each leaf within one
# buffer's delay of the target.
proc tree_node {inst} {
  return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Fills ::balance_levels (depth -> node input pins) and returns the sinks
# below the net, registering each node's sinks in ::balance_sinks.
# A register on a net that also drives branches stands as a branch of its
# own, so that it can be padded alone.
proc tree_walk {net depth} {
  set sinks {}
  set branching 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_node [$iterm getInst]]} {
      set branching 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_node $inst]} {
      set output [tree_output $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend ::balance_levels($depth) $iterm
      set below [tree_walk [$output getNet] [expr {$depth + 1}]]
      set ::balance_sinks($iterm) $below
      lappend sinks {*}$below
    } elseif {[info exists ::balance_pins($iterm)]} {
      lappend sinks $iterm
      if {$branching} {
        lappend ::balance_levels($depth) $iterm
        set ::balance_sinks($iterm) [list $iterm]
      }
    }
  }
  return $sinks
}
proc balance_tree {clock port} {
  global balance_levels balance_sinks balance_pins
  array unset balance_levels
  array unset balance_sinks
  array unset balance_pins
  foreach pin [all_registers -clock $clock -clock_pins] {
    set balance_pins([sta::sta_to_db_pin $pin]) $pin
  }
  set block [ord::get_db_block]
  set all [tree_walk [[$block findBTerm $port] getNet] 0]
  if {![llength $all]} {
    error "cts_post.tcl: no register below $port"
  }
  set arrivals {}
  foreach iterm $all {
    lappend arrivals [get_property $balance_pins($iterm) arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals end]
  puts [format "cts_post.tcl: %s %d registers from %.1f to %.1f ps, target %.1f ps" \
    $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
  set step 25.0
  set added 0
  set depths [lsort -integer [array names balance_levels]]
  foreach depth $depths {
    # Measure every branch of this depth before any pad goes in: an edit
    # drops the parasitics of the net it touches until the next estimate,
    # and a sibling measured after it would read its wire as free.
    set latest_of {}
    foreach input $balance_levels($depth) {
      set latest -1e9
      foreach iterm $balance_sinks($input) {
        set latest [expr {max($latest, [get_property $balance_pins($iterm) arrival_max_rise])}]
      }
      lappend latest_of $latest
    }
    set padded 0
    foreach input $balance_levels($depth) latest $latest_of {
      set count [expr {int(floor(($target - $latest) / $step))}]
      if {$count < 1 || $latest < -1e8} {
        continue
      }
      set inst [$input getInst]
      lassign [$inst getLocation] x y
      set net [$input getNet]
      $input disconnect
      for {set index 0} {$index < $count} {incr index} {
        set output [clock_net clock_balance_${::balance_count}_$index]
        clock_buffer clock_balance_${::balance_count}_buffer_$index $::delay_master $x $y $net $output
        set net $output
      }
      $input connect $net
      incr ::balance_count
      incr added $count
      incr padded
    }
    if {$padded} {
      estimate_parasitics -placement
    }
  }
  set arrivals {}
  foreach iterm $all {
    lappend arrivals [get_property $balance_pins($iterm) arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "cts_post.tcl: %s balanced with %d buffers, %.1f to %.1f ps" \
    $clock $added [lindex $arrivals 0] [lindex $arrivals end]]
}
# Root buffer at the clock port
# The tiles' trunk, the SRAMs' runs and the register tree all start at the
# port, whose BUFx4 driver gave 130 ps of slew into their eight buffers.
set clock_port_net [[$block findBTerm core_clk] getNet]
set clock_root_loads {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_root_loads $iterm
  }
}
set clock_root_net [clock_net core_clock_root]
foreach iterm $clock_root_loads {
  $iterm disconnect
  $iterm connect $clock_root_net
}
set clock_port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
clock_buffer core_clock_root $buffer_master [$clock_port_box xMin] [expr {int(1.5 * $dbu)}] \
  $clock_port_net $clock_root_net

set ::balance_count 0
set ::delay_master $delay_master
estimate_parasitics -placement
balance_tree core_clk core_clk
balance_tree axi_clk axi_clk
detailed_placement
estimate_parasitics -placement

# Tile columns and rows
# Trunk and branches run in the channels: the trunk up the channel between
# the two middle columns, a branch along the channel under each tile row.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_tile"} {
    lappend tiles $inst
  }
}
set lefts {}
set rights {}
set bottoms {}
foreach tile $tiles {
  set box [$tile getBBox]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  lappend bottoms [$box yMin]
}
set lefts [lsort -integer -unique $lefts]
set rights [lsort -integer -unique $rights]
set bottoms [lsort -integer -unique $bottoms]
if {[llength $lefts] != 4 || [llength $bottoms] != 4} {
  error "cts_post.tcl: expected a 4 x 4 tile array"
}
set west_x [expr {([lindex $rights 0] + [lindex $lefts 1]) / 2}]
set trunk_x [expr {([lindex $rights 1] + [lindex $lefts 2]) / 2}]
set east_x [expr {([lindex $rights 2] + [lindex $lefts 3]) / 2}]
set below [expr {int(5.0 * $dbu)}]

# Tile tree trunk from the clock port
set port_net [$block findNet core_clock_root]
set register_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set entry_y [expr {int(3.0 * $dbu)}]
set trunk [clock_net tile_clock_entry]
clock_buffer tile_clock_entry $buffer_master $port_x $entry_y $port_net $trunk
set trunk [clock_run tile_clock_east $buffer_master $trunk $port_x $entry_y $trunk_x $entry_y]
set trunk_y $entry_y

# Branch under each row, then to the tile pins in pairs
foreach bottom $bottoms {
  set row [lsearch $bottoms $bottom]
  set row_y [expr {$bottom - $below}]
  set trunk [clock_run tile_clock_trunk$row $buffer_master $trunk $trunk_x $trunk_y $trunk_x $row_y]
  set trunk_y $row_y
  foreach side {west east} branch_x [list $west_x $east_x] {
    set branch [clock_net tile_clock_row${row}_$side]
    clock_buffer tile_clock_row${row}_$side $buffer_master $trunk_x $row_y $trunk $branch
    set branch [clock_run tile_clock_row${row}_${side}_run $buffer_master $branch $trunk_x $row_y $branch_x $row_y]
    foreach tile $tiles {
      set box [$tile getBBox]
      if {[$box yMin] != $bottom} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($side eq "west") != ($centre < $trunk_x)} {
        continue
      }
      set leaf [clock_net "[$tile getName]_clock"]
      regsub -all {[\[\]\.]} [$tile getName] _ leaf_name
      clock_buffer ${leaf_name}_clock $buffer_master $centre $row_y $branch $leaf
      [$tile findITerm core_clk] connect $leaf
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Tiles' internal clock latency at the slow corner
# The tile's view gives its earliest and latest register arrival; their mean
# stands for the mean of its registers.
set view [open $::env(TILE_VIEWS)/xtc_tile_slow.lib]
set text [read $view]
close $view
set latency {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
  if {![regexp $pattern $text all value]} {
    error "cts_post.tcl: no $kind in the tile's slow view"
  }
  lappend latency $value
}
set tile_latency [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
puts [format "cts_post.tcl: tile internal latency %.1f ps" $tile_latency]

# Mean register arrival of a clock at the slow corner
proc register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "cts_post.tcl: no register on $clock"
  }
  return [expr {$sum / $count}]
}
proc tile_arrivals {tiles} {
  set result {}
  foreach tile $tiles {
    lappend result [arrival "[$tile getName]/core_clk"]
  }
  return $result
}

# Pad a clock pin's arrival up to a target
# The chain grows in rounds, each sized by the delay a buffer added in the
# last, so that it stops short of the target rather than past it.
proc pad_arrival {prefix net measure target x y} {
  set step 25.0
  for {set round 0} {$round < 4} {incr round} {
    set before [{*}$measure]
    set count [expr {int(floor(($target - $before) / $step))}]
    if {$count < 1} {
      break
    }
    delay_chain ${prefix}_$round $::delay_master $count [{*}$net] $x $y
    estimate_parasitics -placement
    set after [{*}$measure]
    set step [expr {max(10.0, ($after - $before) / $count)}]
  }
}

# Delay the register tree until the latest tile can meet it
# Every top register sits behind this chain, so timing between them loses
# nothing by it.
set core_arrival [register_arrival core_clk]
set latest [tcl::mathfunc::max {*}[tile_arrivals $tiles]]
puts [format "cts_post.tcl: core_clk registers %.1f ps, latest tile pin %.1f ps" $core_arrival $latest]
set ::delay_master $delay_master
if {$latest + $tile_latency > $core_arrival + 10} {
  set register_root [clock_net core_clock_registers]
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $register_root
  }
  clock_buffer core_clock_registers $buffer_master $port_x $entry_y $port_net $register_root
  estimate_parasitics -placement
  pad_arrival core_clock_delay [list lindex $register_root] [list register_arrival core_clk] \
    [expr {$latest + $tile_latency}] $port_x $entry_y
}

# Balance the tiles' internal registers to the register tree
set core_arrival [register_arrival core_clk]
set target [expr {$core_arrival - $tile_latency}]
puts [format "cts_post.tcl: core_clk registers %.1f ps, tile pins to reach %.1f ps" $core_arrival $target]
foreach tile $tiles {
  regsub -all {[\[\]\.]} [$tile getName] _ leaf_name
  lassign [[$tile findITerm core_clk] getAvgXY] found x y
  pad_arrival ${leaf_name}_pad [list [$tile findITerm core_clk] getNet] \
    [list arrival "[$tile getName]/core_clk"] $target $x [expr {$y - $below}]
}

# SRAM clocks from the port
# Each SRAM gets a run of its own along the south strip and up beside its
# clock pin, since the register tree's leaves lie far from the macros' pins.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regsub -all {[/\[\]\.]} [$inst getName] _ sram_name
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set beside [expr {$pin_x - int(3.0 * $dbu)}]
  set net [clock_net ${sram_name}_clock_entry]
  clock_buffer ${sram_name}_clock_entry $buffer_master $port_x $entry_y $port_net $net
  set net [clock_run ${sram_name}_clock_west $buffer_master $net $port_x $entry_y $beside $entry_y]
  set net [clock_run ${sram_name}_clock_north $buffer_master $net $beside $entry_y $beside $pin_y]
  [$inst findITerm clk] connect $net
  lappend srams $inst
}
detailed_placement
estimate_parasitics -placement

# Balance the SRAMs to the register tree
foreach sram $srams {
  regsub -all {[/\[\]\.]} [$sram getName] _ sram_name
  lassign [[$sram findITerm clk] getAvgXY] found x y
  pad_arrival ${sram_name}_pad [list [$sram findITerm clk] getNet] \
    [list arrival "[$sram getName]/clk"] $core_arrival [expr {$x - 4000}] $y
}

# Balance axi_clk to core_clk
set axi_bterm [$block findBTerm axi_clk]
set axi_box [[lindex [$axi_bterm getBPins] 0] getBBox]
set axi_first [lindex [all_registers -clock axi_clk -clock_pins] 0]
set axi_offset [expr {[get_property $axi_first arrival_max_rise] - [register_arrival axi_clk]}]
pad_arrival axi_clock_delay [list $axi_bterm getNet] [list get_property $axi_first arrival_max_rise] \
  [expr {[register_arrival core_clk] + $axi_offset}] [$axi_box xMin] $entry_y

detailed_placement
estimate_parasitics -placement

# Report the balance
foreach tile $tiles {
  puts [format "cts_post.tcl: %s pin %.1f ps, registers %.1f ps" [$tile getName] \
    [arrival "[$tile getName]/core_clk"] [expr {[arrival "[$tile getName]/core_clk"] + $tile_latency}]]
}
foreach sram $srams {
  puts [format "cts_post.tcl: %s clock %.1f ps" [$sram getName] [arrival "[$sram getName]/clk"]]
}
puts [format "cts_post.tcl: core_clk registers %.1f ps, axi_clk registers %.1f ps" \
  [register_arrival core_clk] [register_arrival axi_clk]]

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
# The top's hold repair needs more buffers than the resizer's default 20% of
# the instances: about 4,000 endpoints start 30 to 110 ps short at FF, where
# the tree balanced at SS leaves its branches apart.
repair_timing_helper -max_buffer_percent 50

# Legalize the repair buffers
detailed_placement
check_placement -verbose