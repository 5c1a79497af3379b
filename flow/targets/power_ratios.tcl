# Standard-cell power ratios at the three load points

set target_name power_ratios
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
package require json

# The specification's ceilings, as shares of full load
set max_ratio [dict create partial [setting MAX_PARTIAL_PCT 62] idle [setting MAX_IDLE_PCT 15]]
set runs [dict create full test=workload partial test=partial idle test=idle]

puts "$target_name: block standard-cell power at partial load and idle over full load"
set reports [dict create]
foreach level {xtc_tile xtc_top} {
  foreach load {full partial idle} {
    set variable "[string toupper [string range $level 4 end]]_[string toupper $load]_REPORT"
    set path [setting $variable build/targets/power/$level/$load/report.json]
    puts "  input $variable = $path"
    dict set reports $level $load $path
  }
}

# Read one run's standard-cell power, the database it ran on, and the bench run it took
proc standard_cell_power {level load path} {
  global runs
  set label "$level $load"
  if {![file isfile $path]} {
    judge 0 "$label: no report $path"
    return {}
  }
  set report [json::json2dict [read [open $path]]]
  if {![dict exists $report checks power items]} {
    judge 0 "$label: $path has no power check"
    return {}
  }
  set check [dict get $report checks power]
  if {![dict exists $report figures power_mw]} {
    set reason [lmap item [dict get $check items] {dict get $item text}]
    judge 0 "$label: the power check says [dict get $check status] and gives no figure[examples $reason]"
    return {}
  }
  set run ""
  foreach item [dict get $check items] {
    if {[dict get $item name] eq "total"} {
      regexp {on the run (\S+),} [dict get $item text] -> run
    }
  }
  set figures [dict get $report figures]
  set total [dict get $figures power_mw]
  set cells [expr {$total - [dict get $figures macro_power_mw] - [dict get $figures pad_power_mw]}]
  judge [expr {$run eq [dict get $runs $load]}] "$label: bench run $run (wanted [dict get $runs $load])"
  judge [expr {[dict get $check status] eq "pass"}] "$label: the power check says [dict get $check status]"
  puts "  note  $label: [format %.3f $cells] mW of standard cells, [format %.3f $total] mW in all"
  set databases {}
  dict for {file hash} [dict get $report inputs] {
    if {[string match *.odb $file]} {
      lappend databases $hash
    }
  }
  return [list $cells [join [lsort $databases] +]]
}

# Gather each level's three load points, all from one database
set power [dict create]
foreach level {xtc_tile xtc_top} {
  set databases {}
  foreach load {full partial idle} {
    lassign [standard_cell_power $level $load [dict get $reports $level $load]] cells database
    dict set power $level $load $cells
    lappend databases $database
  }
  set databases [lsort -unique $databases]
  if {"" in [dict values [dict get $power $level]]} {
    continue
  }
  judge [expr {[llength $databases] == 1 && [lindex $databases 0] ne ""}] \
    "$level: three load points on one database ([llength $databases] found)"
  foreach load {partial idle} {
    puts "  note  $level: $load at [format %.1f [percent [dict get $power $level $load] [dict get $power $level full]]]% of full load"
  }
}
foreach level {xtc_tile xtc_top} {
  if {"" in [dict values [dict get $power $level]]} {
    finish
  }
}

# Count the tiles in the top's instance power table
set tiles 0
set table_path [file join [file dirname [dict get $reports xtc_top full]] power instances.tsv]
if {![file isfile $table_path]} {
  judge 0 "no instance power table $table_path"
  finish
}
set table [open $table_path]
while {[gets $table line] >= 0} {
  if {[lindex [split $line \t] 1] eq "xtc_tile"} {
    incr tiles
  }
}
close $table
judge [expr {$tiles > 0}] "xtc_top holds $tiles instances of xtc_tile in its power table"

# Judge the block, each tile counted from its own runs and the top without its macros
foreach load {full partial idle} {
  dict set power block $load [expr {$tiles * [dict get $power xtc_tile $load] + [dict get $power xtc_top $load]}]
}
puts "  note  block: full load [format %.3f [dict get $power block full]] mW of standard cells"
foreach load {partial idle} {
  set ratio [percent [dict get $power block $load] [dict get $power block full]]
  judge [expr {[dict get $power block full] > 0 && $ratio <= [dict get $max_ratio $load]}] \
    "block ($tiles x xtc_tile + xtc_top): $load at [format %.1f $ratio]% of full load,\
    [format %.3f [dict get $power block $load]] mW (at most [dict get $max_ratio $load]%)"
}
finish
