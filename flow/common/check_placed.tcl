# Placed design check

# Expects FLOW_VARS (the flow's vars.tcl) and CHECK_ODB; CHECK_SDC defaults to the flow's SDC.
source $::env(FLOW_VARS)
set placed $::env(CHECK_ODB)
set sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set failures 0

proc result {passed text} {
  upvar #0 failures failures
  if {$passed} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Load the slow corner, then the constraints while counting names that match nothing
puts "check_placed.tcl: $placed with $sdc"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(ADDITIONAL_LIBS)]} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}
read_db $placed
set block [ord::get_db_block]

# Turn the warnings for unmatched names into errors, so one cannot pass silently
foreach id {349 350 351 352 353 354 355 356 357} {
  suppress_message STA $id
}
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      upvar #0 unmatched unmatched
      incr unmatched
      puts "  unmatched: COMMAND $args"
    }
    return $found
  }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
puts "Constraints"
result [expr {$unmatched == 0}] "every name in the SDC matches an object ($unmatched unmatched)"

# Count endpoints without a constraint
puts "Endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed 0
foreach line [split $text "\n"] {
  if {[string trim $line] ne "" && ![string match "*nconstrained endpoints*" $line]} {
    incr listed
    if {$listed <= 10} {
      puts "  $line"
    }
  }
}
result [expr {$listed == 0}] "no unconstrained endpoint ($listed listed)"

# Check that every placed instance is legal, macros included
puts "Placement"
set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts "  $message"
  set illegal 1
}
result [expr {!$illegal}] "check_placement finds every instance legal"
set outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  [$inst getName] lies outside the die"
    incr outside
  }
  if {![$inst isFixed]} {
    puts "  [$inst getName] is not fixed"
    incr outside
  }
}
result [expr {$outside == 0}] "every macro inside the die and fixed"

# Check that every supply pin is on a supply net
puts "Supplies"
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      if {$floating < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr floating
    }
  }
}
result [expr {$floating == 0}] "every supply pin on a supply net ($floating not)"

if {$failures} {
  puts "check_placed.tcl: FAIL, $failures checks"
  exit 1
}
puts "check_placed.tcl: PASS"
