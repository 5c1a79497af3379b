#!/usr/bin/env bash
# Top four-state reset check
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

out="${OUT:-build/sim/reset}"
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool is missing"; exit 1; }
done
if [ ! -f "$cells" ]; then
  echo "run.sh: $cells not found, so the clock gate has no model"
  exit 1
fi

# Take the RTL files from the design description
mapfile -t sources < <(python3 -c "
import json
for name in json.load(open('designs/xtc_top.json'))['files']:
    print(name)
")

echo "run.sh: building xtc_top in Icarus, four-state"
iverilog -g2012 -o "$out/top_reset.vvp" -s top_reset_tb \
  tests/reset/top_reset_tb.sv "${sources[@]}" tests/models/fakeram_256x128.v "$cells" \
  > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "run.sh: Icarus build failed"
    exit 1
  }

# Run at the minimum reset lengths, or at those given
echo "run.sh: running $*"
vvp -n "$out/top_reset.vvp" "$@" | tee "$out/run.log"
if ! grep -Eq '^1 passed, 0 failed$' "$out/run.log"; then
  echo "run.sh: FAIL, a control output is unknown after reset"
  exit 1
fi
echo "run.sh: PASS"
