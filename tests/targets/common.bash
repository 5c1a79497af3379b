# Shared steps of the target self-tests

openroad_run=${TARGETS_OPENROAD:-openroad -no_init -no_splash -threads 2 -exit}
selftest=${TARGETS_SELFTEST:-build/targets/selftest}
top_odb=${TARGETS_TOP_ODB:-build/xtc_top/results/6_final.odb}
tile_odb=${TILE_ODB:-build/xtc_tile/results/6_final.odb}

# Build a bad input with an OpenROAD script, or stop the test
build_input() {
  local name=$1 log=$2
  shift 2
  if ! "$@" > "$log" 2>&1; then
    echo "selftest $name: FAIL, the bad input was not built (log $log)"
    tail -5 "$log"
    exit 1
  fi
}

# Run a target script on its bad input and require the failure and its FAIL line
expect_fail() {
  local name=$1 line=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "selftest $name: FAIL, the script passed on the bad input (log $log)"
    exit 1
  fi
  if ! grep -qF -- "$line" "$log"; then
    echo "selftest $name: FAIL, no line '$line' (log $log)"
    grep -F "FAIL" "$log" | head -5
    exit 1
  fi
  grep -F -- "$line" "$log" | head -1
  echo "selftest $name: PASS, the bad input fails"
}
