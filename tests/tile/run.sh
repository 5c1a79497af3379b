#!/usr/bin/env bash
# Tile unit test: vectors from the reference model, then the Verilator testbench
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

echo "run.sh: writing vectors"
python3 tests/tile/make_vectors.py --out "$out" ${COUNT:+--count "$COUNT"}

echo "run.sh: building the testbench"
verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY \
  --top-module tile_tb -Mdir "$out/obj_dir" \
  tests/tile/tile_tb.sv rtl/xtc_*.sv "$cells" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "run.sh: build failed"
    exit 1
  }

echo "run.sh: running with seed $seed"
"$out/obj_dir/Vtile_tb" +seed="$seed" +vectors="$out" | tee "$out/run.log"

if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"; then
  echo "run.sh: tile unit test failed"
  exit 1
fi
