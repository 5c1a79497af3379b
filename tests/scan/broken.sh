#!/usr/bin/env bash
# Scan shift simulation on broken chains
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

netlist="${1:-}"
if [ -z "$netlist" ]; then
  echo "usage: tests/scan/broken.sh TILE_NETLIST"
  exit 2
fi
out="${OUT:-build/sim/scan_broken}"
mkdir -p "$out"

# Write a database out as Verilog
if [[ "$netlist" == *.odb ]]; then
  echo "read_db $netlist
write_verilog $out/tile.v" > "$out/tile.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$out/tile.tcl" > "$out/tile.log" 2>&1 || {
    tail -20 "$out/tile.log"
    echo "broken.sh: openroad could not write $netlist"
    exit 1
  }
  netlist="$out/tile.v"
fi

passed=0
failed=0

# Reconnect one scan input to the flop's D net: the trace must find the break
echo "broken.sh: one SI pin reconnected"
python3 tests/scan/break_chain.py "$netlist" "$out/broken_si.v" --pin SI
if OUT="$out/si" bash tests/scan/run.sh tile "$out/broken_si.v" > "$out/si.log" 2>&1; then
  echo "broken.sh: FAIL, the run passed on a broken chain"
  failed=$((failed + 1))
elif grep -q "FAIL chain 0 is broken" "$out/si.log"; then
  grep "FAIL" "$out/si.log"
  passed=$((passed + 1))
else
  tail -20 "$out/si.log"
  echo "broken.sh: FAIL, the run failed without naming the broken chain"
  failed=$((failed + 1))
fi

# Tie one scan enable low: the chain traces whole, so the shift must fail
echo "broken.sh: one SE pin tied low"
python3 tests/scan/break_chain.py "$netlist" "$out/broken_se.v" --pin SE
if OUT="$out/se" bash tests/scan/run.sh tile "$out/broken_se.v" > "$out/se.log" 2>&1; then
  echo "broken.sh: FAIL, the run passed with a scan enable tied low"
  failed=$((failed + 1))
elif grep -q "scan_tb: FAIL chain" "$out/se.log"; then
  grep "FAIL" "$out/se.log"
  passed=$((passed + 1))
else
  tail -20 "$out/se.log"
  echo "broken.sh: FAIL, the run failed without a chain that does not shift"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
