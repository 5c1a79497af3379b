# Tile floorplan targets

# Outline and utilization
set aspect_ratio 2.0
set core_margin_um 1.08
set target_utilization 62
set utilization_band {58 66}
set keepouts {}
set macro_orientations {}

# Pins and layers
set pin_sides {
  {issue_* west}
  {result_* east}
  {* south}
}
set pin_layers {M4 M5}
set top_layer M5
set supply_pin_layer M5

# Cells, clock gates and scan
set max_slvt_pct 28
set min_gated_flops_pct 92
set scan_enable_port scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set require_chains 1
