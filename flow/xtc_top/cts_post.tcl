# SRAM clocks on the register tree

# Follow core_clk from its port through the tree's buffers only. The nets
# reached so are the ungated part of the register tree: an SRAM hung below
# a clock gate would stop with an unrelated register group.
set block [ord::get_db_block]
set ungated {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Find the clock net of the register behind a pin
# The trace goes back through buffers and inverters to the driving register.
proc register_clock_net {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Collect the register clock pins on the ungated nets
set sinks {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $net]
    }
  }
}
if {![llength $sinks]} {
  error "cts_post.tcl: no ungated register on core_clk"
}

# Hang each SRAM on the leaf of the register that drives its chip enable
# The macro is then clocked with the registers that launch into it. Where
# that register sits behind a clock gate, the nearest ungated register's
# leaf serves instead.
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  set best [register_clock_net [$inst findITerm ce_in]]
  if {$best eq "NULL" || [lsearch -exact $ungated $best] < 0} {
    lassign [$clock_pin getAvgXY] found sram_x sram_y
    set best ""
    foreach sink $sinks {
      lassign $sink x y net
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $clock_pin connect $best
  puts "cts_post.tcl: [$inst getName] on [$best getName]"
  incr hung
}
puts "cts_post.tcl: $hung SRAMs hung on the register tree"

# Port budgets, repair and legalisation after the tree
source [file join [file dirname [info script]] .. common post_cts.tcl]
