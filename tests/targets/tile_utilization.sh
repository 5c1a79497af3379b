#!/bin/bash
# Self-test of tile_utilization.tcl: a tenth of the floorplan's cells removed

source tests/targets/common.bash
work=$selftest/tile_utilization
mkdir -p $work
echo "== selftest tile_utilization: every tenth standard cell taken out of the floorplan"

cat > $work/thin.tcl <<'TCL'
read_db $::env(TILE_FLOORPLAN_ODB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 10 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_ODB)
TCL
floorplan_odb=${TILE_FLOORPLAN_ODB:-build/xtc_tile/results/2_floorplan.odb}
build_input tile_utilization $work/build.log env TILE_FLOORPLAN_ODB=$floorplan_odb BAD_ODB=$work/thin.odb \
  $openroad_run $work/thin.tcl

expect_fail tile_utilization "FAIL  starting utilization" $work/run.log \
  env TILE_FLOORPLAN_ODB=$work/thin.odb TILE_ODB=$tile_odb $openroad_run flow/targets/tile_utilization.tcl
