# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and Vt, keeping its name and nets.
# odb swapMaster needs matching pins, so the flop is rebuilt; SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach flop $flops {
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$} [[$flop getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace.tcl: no SDFHx${drive}_ASAP7_75t_$vt for [$flop getName]"
  }
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_replace.tcl: $swapped flops swapped for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    error "scan_replace.tcl: [$inst getName] is a $master with no scan twin"
  }
}
