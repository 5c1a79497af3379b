#!/bin/bash
# Self-test of bump_sources.tcl: one feed point moved off its strap

source tests/targets/common.bash
work=$selftest/bump_sources
mkdir -p $work
echo "== selftest bump_sources: the first VDD point moved 1 um east, off its M9 strap"

bumps=${BUMPS_TOML:-signoff/xtc_top.bumps.toml}
if ! awk '!moved && /^  \["M9", / { split($0, field, ", "); sub(/,.*/, "", field[2]);
    printf "  [\"M9\", %.3f, %s\n", field[2] + 1.0, field[3]; moved = 1; next } { print }' $bumps > $work/moved.toml; then
  echo "selftest bump_sources: FAIL, the bad input was not built from $bumps"
  exit 1
fi

expect_fail bump_sources "1 off its M9 straps" $work/run.log \
  env BUMPS_TOML=$work/moved.toml TOP_ODB=$top_odb $openroad_run flow/targets/bump_sources.tcl
