# Root register latency, then timing repair

# Move the root registers to the mean arrival
# The tree builder balances the registers beside the root clock gate against the gate's whole
# subtree, so its delay chain clocks them after every gated branch. They take the reset, wake and
# hold ports, so remove delay buffers from the start of their chain while that brings them nearer
# the mean arrival of all registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::clock_latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ::mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::clock_latency $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc ::input_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Walk the ungated tree from the clock port through buffers
set chain {}
set root_registers {}
set frontier [list [get_nets core_clk]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach pin [::input_loads $net] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match BUF* $master]} {
      if {[string match delaybuf_* [get_full_name $inst]]} {
        lappend chain $inst
      }
      lappend frontier [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    } elseif {[string match SDF* $master]} {
      lappend root_registers $pin
    }
  }
}

# Mean latency of every register
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set mean [::mean_latency $register_pins]
set root [::mean_latency $root_registers]
puts "cts_post.tcl: [llength $root_registers] root registers at [format %.1f $root] ps,\
  mean of [llength $register_pins] registers [format %.1f $mean] ps, [llength $chain] delay buffers"

# Remove buffers while the root registers would land nearer the mean
foreach buffer $chain {
  set input_pin [get_pins -of_objects $buffer -filter "direction == input"]
  set output_pin [get_pins -of_objects $buffer -filter "direction == output"]
  set step [expr {[::clock_latency $output_pin] - [::clock_latency $input_pin]}]
  if {$root - $mean < $step / 2} {
    break
  }
  set db_buffer [sta::sta_to_db_inst $buffer]
  set input [[$db_buffer findITerm A] getNet]
  set output [[$db_buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "cts_post.tcl: removed [$db_buffer getName] ([format %.1f $step] ps)"
  odb::dbInst_destroy $db_buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  set mean [::mean_latency $register_pins]
  set root [::mean_latency $root_registers]
}
puts "cts_post.tcl: root registers at [format %.1f $root] ps, mean [format %.1f $mean] ps"

source [file join [file dirname [info script]] .. common post_cts.tcl]
