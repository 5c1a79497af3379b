#!/usr/bin/env bash
# Tile unit test
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

out=build/tile_unit
seed="${SEED:-1}"
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "run.sh: FLOW_HOME is not set, so the clock gate cell model cannot be found"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
  echo "run.sh: $cells not found"
  exit 1
fi

sources="$(ls rtl/xtc_tile*.sv rtl/xtc_multiplier*.sv rtl/xtc_recip*.sv rtl/xtc_clock_gate.sv)"

echo "run.sh: writing vectors"
python3 tests/tile/make_vectors.py --out "$out" ${COUNT:+--count "$COUNT"}

echo "run.sh: building the testbench"
verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY \
  --top-module tile_tb -Mdir "$out/obj_dir" \
  tests/tile/tile_tb.sv $sources "$cells" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "run.sh: build failed"
    exit 1
  }

echo "run.sh: running with seed $seed"
"$out/obj_dir/Vtile_tb" +seed="$seed" +vectors="$out" | tee "$out/run.log"

echo "run.sh: four-state reset check in Icarus"
iverilog -g2012 -o "$out/tile_reset.vvp" -s tile_reset_tb \
  tests/tile/tile_reset_tb.sv $sources "$cells" > "$out/reset_build.log" 2>&1 || {
    tail -40 "$out/reset_build.log"
    echo "run.sh: four-state build failed"
    exit 1
  }
vvp -n "$out/tile_reset.vvp" | tee "$out/reset.log"

status=0
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"; then
  echo "run.sh: tile unit test failed"
  status=1
fi
if ! grep -Eq '^1 passed, 0 failed$' "$out/reset.log"; then
  echo "run.sh: four-state reset check failed"
  status=1
fi
exit $status
