# xtc_top sign-off configuration
include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.bumps.toml"]
design = "designs/xtc_top.json"
# The top holds sixteen tiles flat in its GDS and netlist: every tool gets
# four times its usual time-out.
patience = 4

# The routed tile's views; CI's early run names the placed tile's instead
# (-D tile_views=build/xtc_top/tile_views)
# The routed top after its marker ECO; the closing ECO's is judged with
# -D top_final=build/xtc_top/eco3/results, the second round's with
# -D top_final=build/xtc_top/eco2/results, the first round's with
# -D top_final=build/xtc_top/eco/results, the flow's own routed top with
# -D top_final=build/xtc_top/results
[vars]
tile_views = "build/xtc_tile/views"
top_final = "build/xtc_top/eco4/results"

[files]
synth = "build/xtc_top/results/1_2_yosys.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.sdc"]

[[macro]]
name = "xtc_tile"
lef = "$tile_views/xtc_tile.lef"
gds = "build/xtc_tile/eco/results/6_final.gds"
lib = { slow = "$tile_views/xtc_tile_slow.lib", typical = "$tile_views/xtc_tile_typical.lib", fast = "$tile_views/xtc_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top's chains are stitched after global placement"

# Each tile draws its own full-load power through the top's grid; 8.7 mW is the
# tile's power at full load in its own sign-off run (runs/xtc_tile_signoff_1.rst)
[power.macro_mw]
xtc_tile = 8.7

# The registers are 32-bit words at byte addresses, and the interface
# document's register map ignores address bits [1:0]
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte offsets within a 32-bit register word, which the register map ignores (interface document, Registers)"
