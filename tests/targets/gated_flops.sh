#!/bin/bash
# Self-test of gated_flops.tcl: every tile flop clocked straight from the port

source tests/targets/common.bash
work=$selftest/gated_flops
mkdir -p $work
echo "== selftest gated_flops: tile flops moved onto the core_clk port's net"

cat > $work/ungate.tcl <<'TCL'
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set clock [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [regexp {^(ASYNC_)?S?DFF|^SDF} [[$inst getMaster] getName]]} {
    $pin disconnect
    $pin connect $clock
  }
}
write_db $::env(BAD_ODB)
TCL
build_input gated_flops $work/build.log env TILE_ODB=$tile_odb BAD_ODB=$work/ungated.odb $openroad_run $work/ungate.tcl

expect_fail gated_flops "FAIL  xtc_tile: 0.00% of flops behind a clock gate" $work/run.log \
  env TILE_ODB=$work/ungated.odb $openroad_run flow/targets/gated_flops.tcl
