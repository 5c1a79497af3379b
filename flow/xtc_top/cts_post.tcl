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
      if {[$output isOutputSignal]} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Collect the register clock pins on those nets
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

# Hang each SRAM on the leaf of its nearest ungated register
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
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
  $clock_pin connect $best
  puts "cts_post.tcl: [$inst getName] on [$best getName]"
  incr hung
}
puts "cts_post.tcl: $hung SRAMs hung on the register tree"

# Port budgets, repair and legalisation after the tree
source [file join [file dirname [info script]] .. common post_cts.tcl]
