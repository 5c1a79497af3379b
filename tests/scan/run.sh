#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

usage() {
  echo "usage: tests/scan/run.sh tile TILE_NETLIST"
  echo "       tests/scan/run.sh top TOP_NETLIST TILE_NETLIST"
  echo "A netlist is Verilog, or a database (.odb) that openroad writes out first."
  exit 2
}

level="${1:-}"
case "$level" in
  tile) [ $# -eq 2 ] || usage; tile_netlist="$2" ;;
  top) [ $# -eq 3 ] || usage; top_netlist="$2"; tile_netlist="$3" ;;
  *) usage ;;
esac

out="${OUT:-build/sim/scan_$level}"
threads="${THREADS:-2}"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.txt "$out"/run.log

for tool in yosys verilator python3; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool is missing"; exit 1; }
done

# Write a database out as Verilog
as_verilog() {
  local source="$1" name="$2"
  if [ ! -f "$source" ]; then
    echo "run.sh: $source not found" >&2
    exit 1
  fi
  case "$source" in
    *.odb)
      echo "run.sh: writing $source as $out/$name.v" >&2
      command -v openroad >/dev/null || { echo "run.sh: openroad is missing" >&2; exit 1; }
      echo "read_db $source
write_verilog $out/$name.v" > "$out/$name.tcl"
      openroad -no_init -no_splash -threads 1 -exit "$out/$name.tcl" > "$out/$name.log" 2>&1 || {
        tail -20 "$out/$name.log" >&2
        echo "run.sh: openroad could not write $source" >&2
        exit 1
      }
      echo "$out/$name.v"
      ;;
    *) echo "$source" ;;
  esac
}

tile_netlist="$(as_verilog "$tile_netlist" tile)"
if [ "$level" = top ]; then
  top_netlist="$(as_verilog "$top_netlist" top)"
fi

# Build cell models from Liberty
# read_liberty leaves out the clock gates, whose statetable it cannot read, so
# their model comes from clock_gate_cell.v.
echo "run.sh: cell models from Liberty"
reads=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavor in RVT LVT SLVT; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*; do
      [ -f "$lib" ] || { echo "run.sh: no $group $flavor Liberty in $platform"; exit 1; }
      reads="$reads read_liberty -ignore_miss_func $lib;"
      break
    done
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || {
  tail -20 "$out/cells.log"
  echo "run.sh: yosys could not read the Liberty files"
  exit 1
}

# Give cells with no pins, such as the taps that write_verilog keeps, an empty model
{ grep -ohE '^\s*[A-Za-z0-9_]+\s+\S+\s*\(\);' "$tile_netlist" ${top_netlist:+"$top_netlist"} || true; } \
  | awk '{print $1}' | sort -u | while read -r cell; do
    grep -q "^module $cell(" "$out/cells.v" || echo "module $cell (); endmodule"
  done > "$out/empty_cells.v"
unknown="$(grep -ohE '^\s*ICG[A-Za-z0-9_]+' "$tile_netlist" ${top_netlist:+"$top_netlist"} | sort -u | grep -v '^\s*ICGx1_ASAP7_75t_R$' || true)"
if [ -n "$unknown" ]; then
  echo "run.sh: no model for clock gates $unknown"
  exit 1
fi

# Trace the chains
echo "run.sh: tracing the tile's chains in $tile_netlist"
status=0
python3 tests/scan/chains.py --netlist "$tile_netlist" --top xtc_tile --chains 2 \
  --cells "$out/cells.v" --out "$out/tile_chains.json" || status=1
chains_json="$out/tile_chains.json"
chain_count=2
sources=("$tile_netlist")
if [ "$level" = top ]; then
  echo "run.sh: tracing the top's chains in $top_netlist"
  chain_count=37
  python3 tests/scan/chains.py --netlist "$top_netlist" --top xtc_top --chains "$chain_count" \
    --cells "$out/cells.v" --macro "xtc_tile=$out/tile_chains.json" --macro-netlist "$tile_netlist" \
    --out "$out/top_chains.json" || status=1
  chains_json="$out/top_chains.json"
  sources=("$top_netlist" "$tile_netlist" tests/models/fakeram_256x128.v)
fi
if [ $status -ne 0 ]; then
  echo "run.sh: FAIL, a chain is broken, so nothing is simulated"
  exit 1
fi
python3 -c "
import json, sys
for chain in json.load(open(sys.argv[1]))['chains']:
    print(chain['length'], chain['inversions'])
" "$chains_json" > "$out/chains.txt"

# Build the testbench
echo "run.sh: building the $level netlist with Verilator"
defines=(-DSCAN_CHAINS="$chain_count")
[ "$level" = top ] && defines+=(-DTOP_LEVEL)
start=$SECONDS
# Compile without optimisation in many small groups: the top's netlist in one group at -Os did not
# finish in 20 minutes, and the shift runs only a few thousand cycles.
verilator --binary --timing -j "$threads" --output-groups 16 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_tb -Mdir "$out/obj_dir" "${defines[@]}" \
  tests/scan/scan_tb.sv tests/scan/clock_gate_cell.v "$out/cells.v" "$out/empty_cells.v" "${sources[@]}" \
  > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "run.sh: Verilator build failed"
    exit 1
  }
echo "run.sh: built in $((SECONDS - start)) s"

# Shift through every chain
echo "run.sh: shifting"
"$out/obj_dir/Vscan_tb" +chains="$out/chains.txt" | tee "$out/run.log"
if ! grep -q '^BENCH PASS$' "$out/run.log"; then
  echo "run.sh: FAIL, a chain does not shift"
  exit 1
fi
echo "run.sh: PASS, $chain_count chains of the $level shift"
