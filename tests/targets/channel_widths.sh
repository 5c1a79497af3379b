#!/bin/bash
# Self-test of channel_widths.tcl: one tile moved 1.08 um east

source tests/targets/common.bash
work=$selftest/channel_widths
mkdir -p $work
echo "== selftest channel_widths: one tile moved 1.08 um east"

cat > $work/move.tcl <<'TCL'
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_tile"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(1.08 * [$block getDbUnitsPerMicron])}] $y
    break
  }
}
write_db $::env(BAD_ODB)
TCL
build_input channel_widths $work/build.log env TOP_ODB=$top_odb BAD_ODB=$work/moved.odb $openroad_run $work/move.tcl

expect_fail channel_widths "FAIL  channels between tile columns" $work/run.log \
  env TOP_ODB=$work/moved.odb $openroad_run flow/targets/channel_widths.tcl
