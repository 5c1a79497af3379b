# Scan chain stitching by location

# Expects scan_chains, a list of {scan_in_port scan_out_port}, and scan_band_rows.
# scan_chain_clocks, where set, names each chain's clock port, and a chain then
# takes only flops of that clock. scan_end_low ends each chain at its slice's bottom.
# scan_before_pins stitches ahead of pin placement and port buffering, so that
# the pin placer puts each scan port beside its chain's end.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$scan_band_rows * $row_height}]

# Net that a port reaches through the buffer that buffer_ports may have put on it
proc port_side_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Master of the buffers that buffer_ports put on the input ports
proc port_buffer_master {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        return $master
      }
    }
  }
  error "scan_stitch.tcl: no input port has a buffer"
}

# Driver of the net on an output port, following a port buffer back to its input
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
    return $iterm
  }
  return NULL
}

# Clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Collect scan flops with their places, clock nets and clock ports
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $inst $x $y [$clock_net getName] [clock_root $clock_net]]
}
if {![llength $flops]} {
  error "scan_stitch.tcl: no scan flops"
}
set chain_count [llength $scan_chains]
if {![info exists scan_end_low]} {
  set scan_end_low 0
}
if {![info exists scan_before_pins]} {
  set scan_before_pins 0
}
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks [lrepeat $chain_count ""]
}
if {[llength $scan_chain_clocks] != $chain_count} {
  error "scan_stitch.tcl: scan_chain_clocks does not name one clock a chain"
}

# Share each clock's flops among its chains
set stitched 0
set shares [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
  set members {}
  foreach flop $flops {
    if {$clock eq "" || [lindex $flop 4] eq $clock} {
      lappend members $flop
    }
  }
  set chains [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  dict set shares $clock [list [lsort -integer -index 1 $members] 0 0 $chains]
  incr stitched [llength $members]
}
if {$stitched != [llength $flops]} {
  error "scan_stitch.tcl: [expr {[llength $flops] - $stitched}] scan flops are on no chain's clock"
}

# Give each chain a vertical slice with an equal share of its clock's flops
# A chain visits the flops of one clock gate before the next gate's, because each hop between
# gated branches carries their skew and needs hold buffers; the shift path has no logic.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $scan_chains $chain] scan_in scan_out
  set clock [lindex $scan_chain_clocks $chain]
  lassign [dict get $shares $clock] by_x first index chains
  set flop_count [llength $by_x]
  set last [expr {($index + 1) * $flop_count / $chains - 1}]
  set slice [lrange $by_x $first $last]
  dict set shares $clock [list $by_x [expr {$last + 1}] [expr {$index + 1}] $chains]
  if {![llength $slice]} {
    error "scan_stitch.tcl: chain $scan_in has no flops"
  }

  # Group the slice by clock net and rank the groups by height
  set groups [dict create]
  foreach flop $slice {
    dict lappend groups [lindex $flop 3] $flop
  }
  set ranked {}
  dict for {clock_net members} $groups {
    set height 0
    foreach flop $members {
      incr height [lindex $flop 2]
    }
    lappend ranked [list $clock_net [expr {$height / [llength $members]}]]
  }
  set ranked [lsort -integer -index 1 $ranked]

  # Climb through every other group and come back down through the rest
  set climb {}
  set descend {}
  foreach entry $ranked {
    if {[llength $climb] <= [llength $descend]} {
      lappend climb [lindex $entry 0]
    } else {
      set descend [linsert $descend 0 [lindex $entry 0]]
    }
  }

  # Snake through each group's rows
  # With scan_end_low set, the descending groups are walked from the top row
  # down, so that the chain ends at the bottom of its slice, near its port.
  set order {}
  foreach clock_net [concat $climb $descend] {
    set keyed {}
    foreach flop [dict get $groups $clock_net] {
      lassign $flop inst x y
      set row_band [expr {$y / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $row_band $along $inst]
    }
    set direction -increasing
    if {$scan_end_low && [lsearch -exact $descend $clock_net] >= 0} {
      set direction -decreasing
    }
    foreach entry [lsort -integer $direction -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set previous [port_side_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set driver [port_driver $scan_out]
  if {$driver eq "NULL"} {
    error "scan_stitch.tcl: $scan_out has no driver"
  }
  set tied [$driver getNet]
  $driver disconnect
  if {[$driver isOutputSignal] && $scan_before_pins} {
    # Put the port on the last flop's output, for the pin placer to follow
    # and buffer_ports to buffer later
    odb::dbInst_destroy [$driver getInst]
    set port [[ord::get_db_block] findBTerm $scan_out]
    $port disconnect
    $port connect $previous
  } elseif {[$driver isOutputSignal]} {
    # Drive the port through a buffer beside the last flop, since buffer_ports skipped the tied port
    odb::dbInst_destroy [$driver getInst]
    set buffer [odb::dbInst_create $block [port_buffer_master] scan_out_buffer_$chain]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tied
  } else {
    $driver connect $previous
  }

  # Remove the tie cell that held scan_out low
  set tie_loads 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr tie_loads
    }
  }
  if {!$tie_loads && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "scan_stitch.tcl: chain $scan_in to $scan_out, [llength $order] flops"
}
