# xtc_top clock re-balance on the routed parasitics
#
# The tree was balanced on the placement estimate, where the top's registers
# spread from 855 to 896 ps at SS; on the routed wires they spread from 874 to
# 1,064 ps (runs/xtc_top_signoff_1.rst). The branches that came out late still
# carry the delay pads that the balance put in on the estimate, so this stage
# takes pads out of late branches and puts pads into early ones, measured on the
# extracted wires, and then brings the tiles' and the SRAMs' clock pins to the
# new register arrival, as the tree step did.
#
# Every edit stays at a branch's own pad chain: a pad is taken out only where
# both its nets are short runs between stacked pads, and a new pad goes in at
# the branch's input, so the long routed clock wires keep their routes.
# Sourced by eco.tcl after the parasitics are read; the nets to route again are
# left in ::clock_eco_nets, and the cells added in ::clock_eco_cells.

set ::clock_eco_nets [dict create]
set ::clock_eco_cells {}
set ::clock_eco_count 0
# New pads and nets are named PREFIX_N_buffer_I and PREFIX_N_net_I: clock_eco in the first round, clock_trim
# in the trim, so that a second round's names do not meet the first's
set ::clock_eco_prefix clock_eco

# A delay pad: a one-input buffer that the tree step or the tree builder put in to delay a branch
proc clock_pad {inst} {
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [regexp {^clock_balance_\d+_buffer_\d+$|^delaybuf_\d+_|_pad_\d+_buffer_\d+$|^core_clock_delay_\d+_buffer_\d+$|^clock_(eco|trim)_\d+_buffer_\d+$} $name]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The pad chain right above an input pin, top first: pads whose output drives one load only
proc clock_chain {input} {
  set chain {}
  set net [$input getNet]
  while {$net ne "NULL" && [llength [clock_loads $net]] == 1} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_pad $driver]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[clock_input $driver] getNet]
  }
  return $chain
}

proc clock_touch {net} {
  if {$net ne "NULL"} {
    dict set ::clock_eco_nets [$net getName] $net
  }
}

# Take the last n pads of a chain out, keeping its first, whose input is the branch's long wire
# With keep 0 the first may go too, where clock_keep finds its input wire short.
proc clock_remove_pads {chain count {keep 1}} {
  set removed 0
  while {$removed < $count && [llength $chain] > $keep} {
    set pad [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input_net [[clock_input $pad] getNet]
    set output_net [[clock_output $pad] getNet]
    set loads [clock_loads $output_net]
    dict unset ::clock_eco_nets [$output_net getName]
    odb::dbInst_destroy $pad
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    clock_touch $input_net
    incr removed
  }
  return $removed
}

# The pads of a chain to keep: none where the first pad's driver stands within ECO_CLOCK_SOLE_PAD_REACH um of
# it, so that the chain's last pad can go as well, else one
# A register with one pad of its own above its clock pin could not come earlier, however late: in
# xtc_top_signoff_4 the six port registers over the port skew limit, u_state_skid's one-hot rotated[*] at
# 60 ps after the mean, each stand behind one clock_eco pad fed by a leaf buffer nearby.
proc clock_keep {chain} {
  if {![info exists ::env(ECO_CLOCK_SOLE_PAD_REACH)] || $::env(ECO_CLOCK_SOLE_PAD_REACH) eq "" || ![llength $chain]} {
    return 1
  }
  set pad [lindex $chain 0]
  set driver [clock_driver [[clock_input $pad] getNet]]
  if {$driver eq "NULL"} {
    return 1
  }
  set block [ord::get_db_block]
  lassign [[clock_input $pad] getAvgXY] found px py
  lassign [[clock_output $driver] getAvgXY] found2 dx dy
  if {!$found || !$found2} {
    return 1
  }
  set reach [expr {([$block getDbUnitsPerMicron]) * $::env(ECO_CLOCK_SOLE_PAD_REACH)}]
  return [expr {abs($px - $dx) + abs($py - $dy) > $reach}]
}

# Put n pads in front of an input pin, at the pin
# The pads' nets are not in the extracted parasitics that the re-balance times, so they must be short. A
# macro's origin is its lower-left corner: pads put there drove 41 um runs to the tiles' clock pins and
# 86 to 101 um runs to two SRAMs' (runs/xtc_top_eco_5.rst).
proc clock_add_pads {input count master} {
  set block [ord::get_db_block]
  lassign [$input getAvgXY] found x y
  if {!$found} {
    error "clock_eco.tcl: clock pin [[$input getInst] getName]/[[$input getMTerm] getName] has no shape"
  }
  set net [$input getNet]
  clock_touch $net
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name ${::clock_eco_prefix}_${::clock_eco_count}_buffer_$index
    set pad [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${::clock_eco_prefix}_${::clock_eco_count}_net_$index]
    if {$pad eq "NULL" || $output eq "NULL"} {
      error "clock_eco.tcl: pad $name or its net exists already"
    }
    $output setSigType CLOCK
    [clock_input $pad] connect $net
    [clock_output $pad] connect $output
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend ::clock_eco_cells $pad
    clock_touch $output
    set net $output
  }
  $input connect $net
  incr ::clock_eco_count
}

# Arrival at a pin at the slow corner; registers' pins come from the timer's own list, others by name
# The re-balance takes the late arrival. The trim takes the midpoint of the early and late arrival at the
# slow corner, as the sign-off helper's mean_clock_arrival does, since the cross-level and port skew
# are judged on that measure.
set ::clock_measure late
proc clock_arrival {iterm} {
  if {[info exists ::clock_sta_pins($iterm)]} {
    set pin $::clock_sta_pins($iterm)
  } else {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "clock_eco.tcl: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$::clock_measure eq "late"} {
    return [get_property $pin arrival_max_rise]
  }
  # The late arrival brings the timer's arrivals up to date after an edit; the paths read below do not
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $::clock_corner]} {
      return [sta::time_sta_ui [dict get $times $clock $::clock_corner]]
    }
  }
  error "clock_eco.tcl: no clock arrival at [get_full_name $pin] at $::clock_corner"
}

# Tree nodes: buffers, inverters and clock gates below the port
proc clock_node {inst} {
  return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}

# Walk the tree below a net; every load that is not a pad is a branch: a node's input or a
# register's clock pin. Fills ::clock_branches(depth) and ::clock_below(input).
proc clock_walk {net depth} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[clock_node $inst]} {
      set output [clock_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set below [clock_walk [$output getNet] [expr {$depth + 1}]]
      if {![clock_pad $inst] && [llength $below]} {
        lappend ::clock_branches($depth) $iterm
        set ::clock_below($iterm) $below
      }
      lappend sinks {*}$below
    } elseif {[info exists ::clock_registers($iterm)]} {
      lappend sinks $iterm
      lappend ::clock_branches($depth) $iterm
      set ::clock_below($iterm) [list $iterm]
    }
  }
  return $sinks
}

proc clock_latest {sinks} {
  set latest -1e9
  foreach iterm $sinks {
    set latest [expr {max($latest, [clock_arrival $iterm])}]
  }
  return $latest
}

proc clock_spread {sinks} {
  set arrivals [lsort -real [lmap iterm $sinks {clock_arrival $iterm}]]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / [llength $arrivals]}]]
}

# Re-balance one clock's register tree to the latest arrival that the pads allow
# The target is the latest register once every removable pad above it is out; a branch is
# then brought down to it by removing pads, or up to within one pad by adding them, one
# depth at a time from the port, measuring every branch of a depth before editing any.
proc clock_rebalance {clock port step master {floor -1e9} {apply 1}} {
  global clock_branches clock_below clock_registers
  array unset clock_branches
  array unset clock_below
  array unset clock_registers
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] in {xtc_tile fakeram_256x128}} {
      continue
    }
    set clock_registers($iterm) 1
    set ::clock_sta_pins($iterm) $pin
  }
  set block [ord::get_db_block]
  set all [clock_walk [[$block findBTerm $port] getNet] 0]
  if {![llength $all]} {
    error "clock_eco.tcl: no register below $port"
  }
  if {$apply} {
    lassign [clock_spread $all] early late mean
    puts [format "clock_eco.tcl: %s %d registers from %.1f to %.1f ps, mean %.1f ps, before" \
      $clock [llength $all] $early $late $mean]
  }

  # Count the removable pads on each register's path
  set removable [dict create]
  foreach depth [lsort -integer [array names clock_branches]] {
    foreach input $clock_branches($depth) {
      set count [expr {max(0, [llength [clock_chain $input]] - 1)}]
      foreach iterm $clock_below($input) {
        dict incr removable $iterm $count
      }
    }
  }
  set target -1e9
  foreach iterm $all {
    set count 0
    if {[dict exists $removable $iterm]} {
      set count [dict get $removable $iterm]
    }
    set target [expr {max($target, [clock_arrival $iterm] - $step * $count)}]
  }
  if {!$apply} {
    return $target
  }
  set target [expr {max($target, $floor)}]
  puts [format "clock_eco.tcl: %s target %.1f ps" $clock $target]

  set added 0
  set removed 0
  foreach depth [lsort -integer [array names clock_branches]] {
    set latest_of [lmap input $clock_branches($depth) {clock_latest $clock_below($input)}]
    foreach input $clock_branches($depth) latest $latest_of {
      if {$latest > $target + $step / 2.0} {
        set count [expr {int(round(($latest - $target) / $step))}]
        incr removed [clock_remove_pads [clock_chain $input] $count]
      } elseif {$latest < $target - $step} {
        set count [expr {int(floor(($target - $latest) / $step))}]
        clock_add_pads $input $count $master
        incr added $count
      }
    }
  }
  lassign [clock_spread $all] early late mean
  puts [format "clock_eco.tcl: %s %d pads out, %d in, registers from %.1f to %.1f ps, mean %.1f ps" \
    $clock $removed $added $early $late $mean]
  return $mean
}

# Bring one clock pin to a target through the pads in front of it
# Each round takes pads out or puts them in by the delay that a pad gave in the last round, so
# that the pin ends within half a pad of the target.
proc clock_pin_to {pin_name iterm target step master} {
  set first [clock_arrival $iterm]
  for {set round 0} {$round < 3} {incr round} {
    set before [clock_arrival $iterm]
    set count [expr {int(round(abs($before - $target) / $step))}]
    if {$count < 1} {
      break
    }
    if {$before > $target} {
      set count [clock_remove_pads [clock_chain $iterm] $count]
      if {$count < 1} {
        break
      }
    } else {
      clock_add_pads $iterm $count $master
    }
    set step [expr {max(10.0, abs([clock_arrival $iterm] - $before) / $count)}]
  }
  if {[info exists ::env(ECO_CLOCK_FINE)] && $::env(ECO_CLOCK_FINE)} {
    clock_pin_fine $iterm $target
  }
  puts [format "clock_eco.tcl: %s from %.1f to %.1f ps, target %.1f ps" $pin_name $first [clock_arrival $iterm] $target]
}

# Bring a clock pin nearer its target by the threshold voltage of the pads in front of it (ECO_CLOCK_FINE = 1)
# A pad is about 25 ps, so clock_pin_to leaves a pin up to half a pad off: in xtc_top_eco_8 the tiles' pins
# ended 11 ps before to 12 ps after their target, and the cross-level skew read 32.6 ps against 30. The
# pads' L, R and SL masters share one footprint, so a swap keeps every wire; each pad from the pin upwards
# takes the master that brings the pin nearest the target.
proc clock_pin_fine {iterm target} {
  set chain [clock_chain $iterm]
  foreach pad [lreverse $chain] {
    set name [[$pad getMaster] getName]
    if {![regexp {^(BUFx\d+f?_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
      continue
    }
    set best_master [$pad getMaster]
    set best [expr {abs([clock_arrival $iterm] - $target)}]
    foreach vt {L R SL} {
      set master [[ord::get_db] findMaster $stem$vt]
      if {$master eq "NULL" || $master eq [$pad getMaster]} {
        continue
      }
      replace_cell [get_cells [$pad getName]] $stem$vt
      set off [expr {abs([clock_arrival $iterm] - $target)}]
      if {$off < $best - 0.05} {
        set best $off
        set best_master $master
      }
    }
    if {$best_master ne [$pad getMaster]} {
      replace_cell [get_cells [$pad getName]] [$best_master getName]
    }
    if {$best < 2.0} {
      break
    }
  }
}

# The tile's internal latency at the slow corner: the mean of the earliest and latest register
# arrival in its slow view, as the tree step took it
proc clock_tile_latency {view_path} {
  set view [open $view_path]
  set text [read $view]
  close $view
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text all value]} {
      error "clock_eco.tcl: no $kind in $view_path"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# Re-balance the top: both clocks' registers to one target, then the tiles and the SRAMs to
# the registers' mean
proc clock_eco {tile_view} {
  set tile_latency [clock_tile_latency $tile_view]
  puts [format "clock_eco.tcl: tile internal latency %.1f ps" $tile_latency]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set step 25.0
  set target [expr {max([clock_rebalance core_clk core_clk $step $master -1e9 0], \
    [clock_rebalance axi_clk axi_clk $step $master -1e9 0])}]
  set core_mean [clock_rebalance core_clk core_clk $step $master $target]
  clock_rebalance axi_clk axi_clk $step $master $target
  foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
      xtc_tile {
        clock_pin_to "[$inst getName]/core_clk" [$inst findITerm core_clk] \
          [expr {$core_mean - $tile_latency}] $step $master
      }
      fakeram_256x128 {
        clock_pin_to "[$inst getName]/clk" [$inst findITerm clk] $core_mean $step $master
      }
    }
  }
  puts "clock_eco.tcl: [llength $::clock_eco_cells] pads added, [dict size $::clock_eco_nets] clock nets to route again"
}

# Trim the routed trees to a window, keeping every other clock wire
# A second round on the routed database edits only the outliers, so that the detailed route takes
# few clock nets again: a branch whose registers all arrive over the window before the registers' mean
# gets pads at its input, and one whose registers all arrive over the window after it loses pads from
# its own chain, depth by depth from the port. The tiles' clock pins then go to the registers' mean less
# the tile's own mean register arrival, and the SRAMs' to the mean.
proc clock_trim_tree {clock port window step master} {
  global clock_branches clock_below clock_registers
  array unset clock_branches
  array unset clock_below
  array unset clock_registers
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] in {xtc_tile fakeram_256x128}} {
      continue
    }
    set clock_registers($iterm) 1
    set ::clock_sta_pins($iterm) $pin
  }
  set block [ord::get_db_block]
  set all [clock_walk [[$block findBTerm $port] getNet] 0]
  if {![llength $all]} {
    error "clock_eco.tcl: no register below $port"
  }
  lassign [clock_spread $all] early late target
  puts [format "clock_eco.tcl: %s %d registers from %.1f to %.1f ps, mean %.1f ps, before the trim" \
    $clock [llength $all] $early $late $target]
  set added 0
  set removed 0
  set moved [dict create]
  foreach depth [lsort -integer [array names clock_branches]] {
    foreach input $clock_branches($depth) {
      # A branch lies wholly inside any branch above it, so one register tells whether that one moved
      if {[dict exists $moved [lindex $clock_below($input) 0]]} {
        continue
      }
      lassign [clock_spread $clock_below($input)] first last
      set count 0
      set wanted 0
      if {$last < $target - $window} {
        set count [expr {int(round(($target - $last) / $step))}]
        set wanted $count
        if {$count > 0} {
          clock_add_pads $input $count $master
          incr added $count
        }
      } elseif {$first > $target + $window} {
        set chain [clock_chain $input]
        set wanted [expr {int(round(($first - $target) / $step))}]
        set count [clock_remove_pads $chain $wanted [clock_keep $chain]]
        incr removed $count
      }
      # Leave the branch's own sub-branches alone once it has moved as far as it should. A branch whose
      # chain kept pads that it could not give up leaves its sub-branches free to move the rest: in
      # xtc_top_eco_16 the skids' port_blocked registers stood 65 ps after the mean behind four kept pads,
      # one above each long-wire buffer down to the south edge, after their branch gave up 2 of 5 pads.
      if {$count > 0 && $count >= $wanted} {
        foreach iterm $clock_below($input) {
          dict set moved $iterm 1
        }
      }
    }
  }
  lassign [clock_spread $all] early late mean
  puts [format "clock_eco.tcl: %s trimmed, %d pads out, %d in, registers from %.1f to %.1f ps, mean %.1f ps" \
    $clock $removed $added $early $late $mean]
  return $mean
}

# A tile aims at the registers' mean plus tile_offset: the cross-level skew allows 30 ps, and each pad that
# comes out of a tile's clock also takes hold margin from the tile's results into u_collect at the fast
# corner, where the second round needed 3,959 hold buffers with the tiles aimed at the mean
# (runs/xtc_top_eco_6.rst).
proc clock_trim {tile_mean window step {tile_offset 0.0}} {
  set ::clock_measure mid
  set ::clock_eco_prefix clock_trim
  set ::clock_corner [lindex $::env(CORNERS) 0]
  # Time the design first: the arrivals by corner come from the timer's paths
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  puts [format "clock_eco.tcl: trim at the %s corner, window %.1f ps, tile mean register arrival %.1f ps, tile offset %.1f ps" \
    $::clock_corner $window $tile_mean $tile_offset]
  set core_mean [clock_trim_tree core_clk core_clk $window $step $master]
  clock_trim_tree axi_clk axi_clk $window $step $master
  foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
      xtc_tile {
        clock_pin_to "[$inst getName]/core_clk" [$inst findITerm core_clk] \
          [expr {$core_mean - $tile_mean + $tile_offset}] $step $master
      }
      fakeram_256x128 {
        clock_pin_to "[$inst getName]/clk" [$inst findITerm clk] $core_mean $step $master
      }
    }
  }
  set ::clock_measure late
  puts "clock_eco.tcl: [llength $::clock_eco_cells] pads added, [dict size $::clock_eco_nets] clock nets to route again"
}
