#!/bin/bash
# Self-test of clock_skew.tcl: a tile view without its clock insertion

source tests/targets/common.bash
work=$selftest/clock_skew
mkdir -p $work
echo "== selftest clock_skew: tile view with its clock tree paths renamed"

tile_lib=${TILE_LIB:-build/xtc_tile/views/xtc_tile_slow.lib}
if ! sed "s/_clock_tree_path/_removed_path/" $tile_lib > $work/no_insertion.lib; then
  echo "selftest clock_skew: FAIL, the bad input was not built from $tile_lib"
  exit 1
fi

expect_fail clock_skew "FAIL  no min and max clock tree path of core_clk" $work/run.log \
  env TILE_LIB=$work/no_insertion.lib $openroad_run flow/targets/clock_skew.tcl
