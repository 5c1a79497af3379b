# Clock skew and insertion across the levels

set target_name clock_skew
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
package require json

# The floorplan document's tile port budgets allow 30 ps between the top's
# register clock and a tile's mean arrival, so no tile may sit further off.
set max_offset [setting MAX_CROSS_SKEW_PS 30]

# The specification gives no insertion limit yet, and the figure fails until
# one is set here.
set max_insertion [setting MAX_INSERTION_PS ""]

puts "$target_name: core_clk at the slow corner in func, the top's arrival at each tile plus the tile's own insertion"
puts "xtc_tile"
set tile_lib [input_file TILE_LIB build/xtc_tile/views/xtc_tile_slow.lib]

# Take the tile's insertion range from the clock pin of its slow view
set text [read [open $tile_lib]]
set tile_insertion [dict create]
set time_unit none
regexp {time_unit\s*:\s*"([^"]+)"} $text -> time_unit
set start [string first {pin("core_clk")} $text]
set section [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(\w*\)\s*\{\s*values\(\s*"([-0-9.eE]+)"}]
  if {$start >= 0 && $time_unit eq "1ps" && [regexp $pattern $section -> value]} {
    dict set tile_insertion $side $value
  }
}
if {[dict size $tile_insertion] != 2} {
  judge 0 "no min and max clock tree path of core_clk in $tile_lib (time unit $time_unit)"
  finish
}
judge 1 "insertion [dict get $tile_insertion min] to [dict get $tile_insertion max] ps at core_clk rising in $tile_lib"

# Take the tile's mean register arrival from its own sign-off run
set tile_report [input_file TILE_REPORT build/signoff/xtc_tile/report.json]
set figures [dict get [json::json2dict [read [open $tile_report]]] figures]
set tile_mean ""
if {[dict exists $figures clock_arrival_core_clk_func_SS_ns]} {
  set tile_mean [expr {1000.0 * [dict get $figures clock_arrival_core_clk_func_SS_ns]}]
}
if {$tile_mean eq ""} {
  judge 0 "no mean register arrival at the slow corner in $tile_report"
  finish
}
judge 1 "mean register arrival [format %.1f $tile_mean] ps in $tile_report"
judge [expr {$tile_mean >= [dict get $tile_insertion min] && $tile_mean <= [dict get $tile_insertion max]}] \
  "the run's mean arrival lies within the view's insertion range"

# Time the top with the tile's view and its own parasitics
# The SPEF lies beside the database; TOP_SPEF=estimate takes placement parasitics instead, for a database
# before routing.
puts "xtc_top"
set top_odb [input_file TOP_ODB build/xtc_top/eco4/results/6_final.odb]
set top_spef estimate
if {[setting TOP_SPEF ""] ne "estimate"} {
  set top_spef [input_file TOP_SPEF [file rootname $top_odb].spef]
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $nldm/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $tile_lib
read_db $top_odb
if {$top_spef eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $top_spef
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/xtc_top.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Require a built tree on the top
set clock_buffers [llength [get_cells -quiet clkbuf_*]]
judge [expr {$clock_buffers > 0}] "$clock_buffers clock tree buffers in $top_odb"
if {!$clock_buffers} {
  finish
}

# Measure the top's own registers, macros aside
set top_mean [mean_clock_arrival core_clk]
set top_early ""
set top_late ""
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in {xtc_tile fakeram_256x128}} {
    continue
  }
  set first [get_property $pin arrival_min_rise]
  set last [get_property $pin arrival_max_rise]
  set top_early [expr {$top_early eq "" ? $first : min($top_early, $first)}]
  set top_late [expr {$top_late eq "" ? $last : max($top_late, $last)}]
}
judge [expr {$top_early ne ""}] "xtc_top: own registers from [format %.1f $top_early] to [format %.1f $top_late] ps,\
  mean [format %.1f $top_mean] ps"
if {$top_early eq ""} {
  finish
}

# Compare each tile's mean arrival with the top's own registers
set offsets {}
set early ""
set late ""
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst ref_name] ne "xtc_tile"} {
    continue
  }
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == core_clk"]
  if {![sta::is_clock $pin]} {
    judge 0 "[get_full_name $inst]: no clock reaches core_clk"
    continue
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set offset [expr {$arrival + $tile_mean - $top_mean}]
  lappend offsets $offset
  puts "  note  [get_full_name $inst]: core_clk pin at [format %.1f $arrival] ps, registers [format %+.1f $offset] ps from the top's"
  set first [expr {[get_property $pin arrival_min_rise] + [dict get $tile_insertion min]}]
  set last [expr {[get_property $pin arrival_max_rise] + [dict get $tile_insertion max]}]
  set early [expr {$early eq "" ? $first : min($early, $first)}]
  set late [expr {$late eq "" ? $last : max($late, $last)}]
}
judge [expr {[llength $offsets] > 0}] "[llength $offsets] xtc_tile clock pins found"
if {![llength $offsets]} {
  finish
}

# Judge the cross-level skew and the insertion
set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
set spread [expr {max(0, [tcl::mathfunc::max {*}$offsets]) - min(0, [tcl::mathfunc::min {*}$offsets])}]
judge [expr {$worst <= $max_offset}] \
  "cross-level skew: tiles' mean arrival up to [format %.1f $worst] ps from the top's registers (at most $max_offset ps)"
puts "  note  spread of the mean arrivals over the top and its tiles [format %.1f $spread] ps"
set latest [expr {max($late, $top_late)}]
set insertion_text "insertion: [format %.1f $latest] ps from the core_clk port to the latest register,\
  tile registers from [format %.1f $early] to [format %.1f $late] ps"
if {$max_insertion eq ""} {
  judge 0 "$insertion_text, and the specification gives no limit"
} else {
  judge [expr {$latest <= $max_insertion}] "$insertion_text (at most $max_insertion ps)"
}
finish
