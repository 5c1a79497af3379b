#!/usr/bin/env bash
# Proofs behind the mutant survivors that cannot change an output
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/mutant_proofs

# Prove each net constant or its change masked
for proof in update_carry_constant gain_carry_constant update_carry_level4 regs_error_address; do
  echo "run.sh: proving tests/mutants/$proof.ys"
  log=build/mutant_proofs/$proof.log
  yosys -s "tests/mutants/$proof.ys" > "$log" 2>&1 || { tail -20 "$log"; echo "run.sh: $proof not proved"; exit 1; }
  grep -q "SUCCESS" "$log" || { echo "run.sh: $proof gave no SUCCESS"; exit 1; }
done

# Show that a net that does change is not proved constant
echo "run.sh: a live carry bit must fail the same proof"
sed 's/z\[33\] 0/z[20] 0/' tests/mutants/update_carry_constant.ys > build/mutant_proofs/live_carry.ys
yosys -s build/mutant_proofs/live_carry.ys > build/mutant_proofs/live_carry.log 2>&1 || true
if ! grep -q "model found: FAIL" build/mutant_proofs/live_carry.log; then
  echo "run.sh: the live bit was not shown to change, so the proof shows nothing"
  exit 1
fi

# Show that an unmapped address fails the mapped proof
echo "run.sh: an unmapped address must fail the mapped proof"
sed 's/write_address\[9:3\] 0/write_address[9:3] 1/' tests/mutants/regs_error_address.ys > build/mutant_proofs/unmapped.ys
yosys -s build/mutant_proofs/unmapped.ys > build/mutant_proofs/unmapped.log 2>&1 || true
if ! grep -q "model found: FAIL" build/mutant_proofs/unmapped.log; then
  echo "run.sh: the unmapped address was not shown to fail, so the proof shows nothing"
  exit 1
fi

# Build the issue unit without the core reset of its tile pair counters
echo "run.sh: making the issue unit whose busy counters ignore the core reset"
perl -0pe 's/module xtc_issue\b/module xtc_issue_mutant/; s/if \(!reset_n\) begin(\n\s+for \(int pair = 0; pair < PAIRS; pair\+\+\) begin\n\s+busy\[pair\] <= .0;)/if (1\x27b0) begin$1/' \
  rtl/xtc_issue.sv > build/mutant_proofs/xtc_issue_mutant.sv
if [ "$(diff rtl/xtc_issue.sv build/mutant_proofs/xtc_issue_mutant.sv | grep -c '^>')" != 2 ]; then
  echo "run.sh: the busy counters' reset was not found in rtl/xtc_issue.sv"
  exit 1
fi

# Prove both units alike at every output, with core resets of the minimum length
echo "run.sh: proving tests/mutants/busy_reset.sby"
sby -f --prefix build/mutant_proofs/busy_reset tests/mutants/busy_reset.sby minimum > build/mutant_proofs/busy_reset.log 2>&1 \
  || { tail -20 build/mutant_proofs/busy_reset.log; echo "run.sh: busy_reset not proved"; exit 1; }

# Show that they differ once a core reset may be a single cycle
echo "run.sh: a one-cycle core reset must fail the same proof"
sby -f --prefix build/mutant_proofs/busy_reset tests/mutants/busy_reset.sby short > build/mutant_proofs/busy_short.log 2>&1 \
  || { tail -20 build/mutant_proofs/busy_short.log; echo "run.sh: the short reset was not shown to differ, so the proof shows nothing"; exit 1; }
echo "5 passed, 0 failed"
