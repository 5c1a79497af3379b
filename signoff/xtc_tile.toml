# xtc_tile sign-off configuration
include = "signoff/xtc_tile.limits.toml"
design = "designs/xtc_tile.json"

[files]
synth = "build/xtc_tile/results/1_2_yosys.v"
odb = "build/xtc_tile/eco/results/6_final.odb"
gds = "build/xtc_tile/eco/results/6_final.gds"

# The hold and clock-slew ECO starts from the flow's routed tile
[frozen]
start = "build/xtc_tile/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["result_residual[2]$_SDFFCE_PN0P_"]
reason = "the ECO moves result_residual[2] from a leaf 86.5 um away to the leaf of the same clock gate beside it, for its clock-pin slew"

[[mode]]
name = "func"
sdc = ["constraints/xtc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile.sdc"]

# Port budgets from the top's floorplan
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["core_rst_n", "wake", "hold"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan, the clock gates' test enables move to scan_en there, and the chains are stitched after global placement"

[power]
mode = "func"

# The tile is tested where it stands, in the top's bench, which needs the row-buffer SRAM
[[macro]]
name = "fakeram_256x128"
