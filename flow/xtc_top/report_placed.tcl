# Placed timing of xtc_top

# Load the placed design with both corners
# The flow's variables name its scripts relative to its own folder.
source $::env(FLOW_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Summarize setup and hold over both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Write the worst setup paths in full
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/xtc_top_placed_setup.rpt

# List the failing endpoints at the slow corner
# The depth counts the cells after the launching register or port.
set out [open $reports/xtc_top_placed_paths.txt w]
puts $out [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]
set failing 0
set total 0.0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  incr failing
  set total [expr {$total + [get_property $path_end slack]}]
  if {$failing > 200} {
    continue
  }
  set depth [expr {[get_property [get_property $path_end startpoint] is_port] ? 0 : -1}]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $out [format "%-8.1f %-5d %-60s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out
puts [format "report_placed.tcl: %d failing setup endpoints at slow, TNS %.1f" $failing $total]
puts "report_placed.tcl: paths in $reports/xtc_top_placed_paths.txt"

# List the outlines for the picture
# Cells are grouped by their top-level module. Taps and endcaps are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/3_place.outlines w]
set die [$block getDieArea]
puts $out [format "die die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
    set group [$master getName]
  } else {
    set kind cell
    set group [lindex [split [$inst getName] /] 0]
    if {$group eq [$inst getName]} {
      set group top
    }
  }
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $group [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
