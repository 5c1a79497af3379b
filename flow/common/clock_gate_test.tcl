# Clock gate test enables

# Move the test enable of every clock gate from its tie cell to scan_en.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set moved 0
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend released $net
  }
  $test_enable connect $scan_enable
  incr moved
}
puts "clock_gate_test.tcl: $moved clock gate test enables moved to $scan_enable_port"

# Remove tie cells that drive nothing now
set removed 0
foreach net [lsort -unique $released] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "clock_gate_test.tcl: [$tie getName] drove a test enable"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "clock_gate_test.tcl: $removed tie cells removed"
