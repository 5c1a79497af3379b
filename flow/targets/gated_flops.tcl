# Flops behind clock gates

set target_name gated_flops
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/database.tcl
package require json

# The specification's share of flops behind clock gates, at each level and block-wide
set min_gated_pct [setting MIN_GATED_PCT 92]

puts "$target_name: flops whose clock pin is reached from a clock port through an ICG"

# Follow a clock pin back through repeaters and clock gates to its port, counting the gates
proc clock_source {iterm} {
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return [list "" $gates]
    }
  }
  return [list "" $gates]
}

# Count one level's flops and those behind a gate
proc count_level {name path design_file} {
  set design [json::json2dict [read [open $design_file]]]
  set clock_ports [lmap clock [dict get $design clocks] {dict get $clock port}]
  puts "$name: $path, clock ports $clock_ports"
  set block [load_block $path]
  set flops 0
  set gated 0
  set depths [dict create]
  set stray {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      lappend stray "[$inst getName] has no CLK pin"
      continue
    }
    lassign [clock_source $clock] port gates
    if {$port ni $clock_ports} {
      lappend stray "[$inst getName] clocked from [expr {$port eq {} ? {logic} : $port}]"
      continue
    }
    dict incr depths $gates
    incr gated [expr {$gates > 0}]
  }
  judge [expr {$flops > 0}] "$name: $flops flops found"
  set by_depth {}
  foreach depth [lsort -integer [dict keys $depths]] {
    lappend by_depth "$depth: [dict get $depths $depth]"
  }
  puts "  note  $name: flops by the number of clock gates on their clock path, [join $by_depth {, }]"
  if {[llength $stray]} {
    puts "  note  $name: [llength $stray] flops not reached from a clock port count as ungated[examples $stray]"
  }
  return [list $flops $gated $block]
}

proc judge_share {name flops gated} {
  global min_gated_pct
  set share [percent $gated $flops]
  judge [expr {$flops > 0 && $share >= $min_gated_pct}] \
    "$name: [format %.2f $share]% of flops behind a clock gate, $gated of $flops (at least $min_gated_pct%)"
}

# Judge each level, then the block with every tile placed in the top
set tile_odb [input_file TILE_ODB build/xtc_tile/results/6_final.odb]
set tile_design [input_file TILE_DESIGN designs/xtc_tile.json]
lassign [count_level xtc_tile $tile_odb $tile_design] tile_flops tile_gated
judge_share xtc_tile $tile_flops $tile_gated
set top_odb [input_file TOP_ODB build/xtc_top/eco4/results/6_final.odb]
set top_design [input_file TOP_DESIGN designs/xtc_top.json]
lassign [count_level xtc_top $top_odb $top_design] top_flops top_gated top_block
judge_share xtc_top $top_flops $top_gated
set tiles [count_master $top_block xtc_tile]
judge [expr {$tiles > 0}] "xtc_top places $tiles instances of xtc_tile"
judge_share "block ($tiles x xtc_tile + xtc_top)" \
  [expr {$tiles * $tile_flops + $top_flops}] [expr {$tiles * $tile_gated + $top_gated}]
finish
