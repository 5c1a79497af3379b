#!/usr/bin/env bash
# Top smoke runs
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

out=build/top_unit
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "run.sh: FLOW_HOME is not set, so the clock gate cell model cannot be found"
  echo "0 passed, 1 failed"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Pick the tile: the RTL unless TILE_SOURCES names another model
tile_sources="${TILE_SOURCES:-$(ls rtl/xtc_tile*.sv rtl/xtc_multiplier*.sv rtl/xtc_recip*.sv rtl/xtc_clock_gate.sv)}"
top_sources="rtl/xtc_pkg.sv rtl/xtc_fifo.sv rtl/xtc_sram.sv rtl/xtc_reset_pipe.sv rtl/xtc_regs.sv
  rtl/xtc_status.sv rtl/xtc_sample_in.sv rtl/xtc_window.sv rtl/xtc_row_buffer.sv rtl/xtc_pulse_test.sv
  rtl/xtc_issue.sv rtl/xtc_lane.sv rtl/xtc_collect.sv rtl/xtc_skid.sv rtl/xtc_hold.sv rtl/xtc_top.sv"

# Build one bench for each tile count
build() {
  local tiles=$1
  echo "run.sh: building the bench with $tiles tiles"
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY \
    --top-module top_tb -GNUM_TILES="$tiles" -Mdir "$out/obj_$tiles" \
    $top_sources tests/models/fakeram_256x128.v $tile_sources "$cells" tests/top/top_tb.sv \
    > "$out/build_$tiles.log" 2>&1
}

passed=0
failed=0

# Run one case and check its result line, throughput and latency
run() {
  local tiles=$1
  local name=$2
  shift 2
  local log="$out/$name.log"
  "$out/obj_$tiles/Vtop_tb" "$@" > "$log" 2>&1
  if grep -q "^RESULT pass" "$log"; then
    passed=$((passed + 1))
    echo "run.sh: $name passed ($(grep -E '^max latency|^records outside' "$log" | tr '\n' ' '))"
  else
    failed=$((failed + 1))
    echo "run.sh: $name FAILED, see $log"
    grep -m 5 FAIL "$log"
  fi
}

# Check the sustained rate of a clean run
rate() {
  local name=$1
  local minimum=$2
  local log="$out/$name.log"
  local worst
  worst=$(awk '/^frame [0-9]+: samples/ {s = $4; r = $7; m = (s < r) ? s : r; if (w == "" || m < w) w = m} END {print w}' "$log")
  if [ -n "$worst" ] && awk -v w="$worst" -v m="$minimum" 'BEGIN {exit !(w >= m)}'; then
    passed=$((passed + 1))
    echo "run.sh: $name rate $worst wells/cycle, at least $minimum"
  else
    failed=$((failed + 1))
    echo "run.sh: $name rate ${worst:-missing} wells/cycle, below $minimum"
  fi
  local latency
  latency=$(awk '/^max latency/ {print $3}' "$log")
  if [ -n "$latency" ] && [ "$latency" -le 48 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "run.sh: $name latency ${latency:-missing}, above 48"
  fi
}

for tiles in 16 12; do
  if ! build "$tiles"; then
    tail -30 "$out/build_$tiles.log"
    echo "run.sh: build with $tiles tiles failed"
    failed=$((failed + 1))
  fi
done

if [ -x "$out/obj_16/Vtop_tb" ]; then
  run 16 narrow +case=tests/cases/narrow
  run 16 per_k +case=tests/cases/per_k
  run 16 settings +case=tests/cases/settings
  run 16 workload +case=tests/cases/workload
  rate workload 1.96
  run 16 wide +case=tests/cases/wide
  run 16 mixed_random_sink +case=tests/cases/mixed +sink=random
  run 16 partial_waiting_sink +case=tests/cases/partial +sink=wait
  run 16 narrow_alternate_sink +case=tests/cases/narrow +sink=alternate
  run 16 dark_gaps +case=tests/cases/dark +gap=30 +sink=random
  for scenario in early_smp_tuser early_smp_tuser_row0 late_smp_tuser smp_tlast early_st_tuser missing_st_tuser core_reset axi_reset; do
    run 16 "$scenario" +case=tests/cases/per_k +scenario="$scenario" +sink=random +gap=20
  done
fi

if [ -x "$out/obj_12/Vtop_tb" ]; then
  run 12 workload_12_tiles +case=tests/cases/workload
  rate workload_12_tiles 1.49
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
