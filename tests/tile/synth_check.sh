#!/usr/bin/env bash
# Tile elaboration and cell count
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

out=build/tile_unit/synth
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "synth_check.sh: FLOW_HOME is not set, so the clock gate cell cannot be found"
  exit 1
fi
gate_lib="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
sources="$(ls rtl/xtc_tile*.sv rtl/xtc_multiplier*.sv rtl/xtc_recip*.sv rtl/xtc_clock_gate.sv | tr '\n' ' ')"

cat > "$out/check.ys" <<YOSYS
read_liberty -lib $gate_lib
read_slang --top xtc_tile $sources
synth -top xtc_tile -flatten
tee -o $out/stat.txt stat
YOSYS

echo "synth_check.sh: running yosys"
yosys -q -l "$out/yosys.log" "$out/check.ys" > /dev/null

cells="$(awk '/ cells$/ {print $1; exit}' "$out/stat.txt")"
flops="$(awk '/\$_(S?DFF|DFFE|SDFFC?E)[A-Z_0-9]*_ *$/ {count += $1} END {print count + 0}' "$out/stat.txt")"
gates="$(grep -c 'ICGx1_ASAP7_75t_R' "$out/stat.txt" || true)"
echo "synth_check.sh: xtc_tile has $cells generic cells, $flops of them flops, root gate found: $gates"
if [ -z "$cells" ] || [ "$gates" -lt 1 ]; then
  echo "synth_check.sh: elaboration failed"
  exit 1
fi
