# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, keeping every module as its own netlist
set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  if {[env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE]} {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Keep register names for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*

# Map adders unless the map is left empty
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Gate every enabled register group
# The test enable is tied low here and moved to scan_en after floorplan, where the scan flops are swapped in.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Map flops and logic
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# Leave cells named in SYNTH_DONT_USE to the timing repair, which swaps them in only where a path needs them.
set abc_dont_use {}
foreach pattern [env_var_or_empty SYNTH_DONT_USE] {
  lappend abc_dont_use -dont_use $pattern
}
abc {*}$abc_args {*}$abc_dont_use

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
