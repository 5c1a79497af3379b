#!/usr/bin/env bash
# Constant-net proofs behind two mutant survivors
set -euo pipefail
cd "$(dirname "$0")/../.."

# Prove each net constant
for proof in tests/mutants/update_carry_constant.ys tests/mutants/gain_carry_constant.ys; do
  echo "run.sh: proving $proof"
  yosys -s "$proof" > "build/mutant_proof.log" 2>&1 || { tail -20 build/mutant_proof.log; echo "run.sh: $proof not proved"; exit 1; }
  grep -q "SUCCESS" build/mutant_proof.log || { echo "run.sh: $proof gave no SUCCESS"; exit 1; }
done

# Show that a net that does change is not proved constant
echo "run.sh: a live carry bit must fail the same proof"
sed 's/z\[33\] 0/z[20] 0/' tests/mutants/update_carry_constant.ys > build/mutant_proof_live.ys
yosys -s build/mutant_proof_live.ys > build/mutant_proof_live.log 2>&1 || true
if ! grep -q "model found: FAIL" build/mutant_proof_live.log; then
  echo "run.sh: the live bit was not shown to change, so the proof shows nothing"
  exit 1
fi
echo "2 passed, 0 failed"
