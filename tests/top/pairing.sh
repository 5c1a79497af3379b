#!/usr/bin/env bash
# Pairing run of the top bench with another tile count
# Usage: tests/top/pairing.sh TILES [plusarg ...]
# Sign-off builds the bench with the design's default of 16 tiles and lets no
# bench set the design's parameters. This script writes a copy of the bench
# whose design instance takes the bench's NUM_TILES, builds it with Verilator
# for TILES tiles and runs its pairing test. It fails if the copy cannot be
# made, the build fails, or the run does not end with BENCH PASS.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

tiles="${1:-}"
shift || true
if [ -z "$tiles" ]; then
  echo "pairing.sh: FAIL no tile count given"
  exit 1
fi
out="${OUT:-build/sim/pairing_$tiles}"
jobs="${JOBS:-4}"
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "pairing.sh: FAIL FLOW_HOME is not set, so the clock gate cell model cannot be found"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Copy the bench with its design instance set to the bench's tile count
bench="$out/xtc_top_tb_tiles.sv"
sed 's/^  xtc_top dut ($/  xtc_top #(.NUM_TILES(NUM_TILES)) dut (/' tb/xtc_top_tb.sv > "$bench"
if [ "$(grep -c '^  xtc_top #(.NUM_TILES(NUM_TILES)) dut ($' "$bench")" != 1 ]; then
  echo "pairing.sh: FAIL the bench's design instance was not found once in tb/xtc_top_tb.sv"
  exit 1
fi

# Build from the design's own file list
files=$(python3 -c "import json; d = json.load(open('designs/xtc_top.json')); print(' '.join(d['files']))")
bench_files=$(python3 -c "import json; d = json.load(open('designs/xtc_top.json')); print(' '.join(f for f in d['bench']['files'] if not f.endswith('xtc_top_tb.sv')))")
echo "pairing.sh: building the top bench with $tiles tiles"
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY \
    --top-module xtc_top_tb -GNUM_TILES="$tiles" -Mdir "$out/obj" \
    $files $bench_files "$bench" tests/models/fakeram_256x128.v "$cells" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "pairing.sh: FAIL the build with $tiles tiles failed, see $out/build.log"
  exit 1
fi

# Run the pairing test at the sign-off period of core_clk
period=$(python3 -c "import json; d = json.load(open('designs/xtc_top.json')); print(d['clocks'][0]['period_ns'])")
"$out/obj/Vxtc_top_tb" +test=pairing "$@" +period_ns="$period" > "$out/pairing.log" 2>&1
status=$?
grep -E "^\[[0-9]+\] (scene|play|sample beat)|BENCH" "$out/pairing.log" | tail -8
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$out/pairing.log" || [ "$(tail -n 20 "$out/pairing.log" | grep -c '^BENCH PASS$')" != 1 ]; then
  echo "pairing.sh: FAIL pairing with $tiles tiles, see $out/pairing.log"
  exit 1
fi
echo "pairing.sh: PASS pairing with $tiles tiles"
