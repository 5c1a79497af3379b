#!/bin/bash
# Self-test of slvt_share.tcl: every tile cell swapped to its SLVT twin

source tests/targets/common.bash
work=$selftest/slvt_share
mkdir -p $work
echo "== selftest slvt_share: tile cells swapped to SLVT"

cat > $work/swap.tcl <<'TCL'
read_db $::env(TILE_ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(BAD_ODB)
TCL
build_input slvt_share $work/build.log env TILE_ODB=$tile_odb BAD_ODB=$work/slvt.odb $openroad_run $work/swap.tcl

# The bad tile also stands in for the top, so the test needs no top database.
expect_fail slvt_share "% SLVT, " $work/run.log \
  env TILE_ODB=$work/slvt.odb TOP_ODB=$work/slvt.odb $openroad_run flow/targets/slvt_share.tcl
