#!/bin/bash
# Self-test of power_ratios.tcl: reports whose idle power is 40% of full load

source tests/targets/common.bash
work=$selftest/power_ratios
echo "== selftest power_ratios: six reports with idle at 40% of full load"

# Write one level's report at one load point
report() {
  local level=$1 load=$2 run=$3 cells=$4 macros=$5
  mkdir -p $work/$level/$load/power
  cat > $work/$level/$load/report.json <<JSON
{"figures": {"power_mw": $(echo "$cells + $macros" | bc), "macro_power_mw": $macros, "pad_power_mw": 0.0},
 "checks": {"power": {"status": "pass", "items": [{"name": "total", "status": "pass",
   "text": "$cells mW on the run $run, mode func, corner TT"}]}},
 "inputs": {"build/$level/results/6_final.odb": "0123456789abcdef"}}
JSON
}
report xtc_tile full test=workload 10.0 0.0
report xtc_tile partial test=partial 5.0 0.0
report xtc_tile idle test=idle 4.0 0.0
report xtc_top full test=workload 20.0 169.2
report xtc_top partial test=partial 10.0 169.2
report xtc_top idle test=idle 8.0 169.2
printf "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" > $work/xtc_top/full/power/instances.tsv
for tile in $(seq 0 15); do
  printf "g_tile[$tile].u_tile\txtc_tile\t0\t0\t0\t0\n" >> $work/xtc_top/full/power/instances.tsv
done

expect_fail power_ratios "FAIL  block (16 x xtc_tile + xtc_top): idle at 40.0% of full load" $work/run.log \
  env $(for level in TILE TOP; do for load in FULL PARTIAL IDLE; do
    echo ${level}_${load}_REPORT=$work/xtc_$(echo $level | tr A-Z a-z)/$(echo $load | tr A-Z a-z)/report.json; done; done) \
  tclsh flow/targets/power_ratios.tcl
