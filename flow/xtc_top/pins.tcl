# xtc_top pin sides

# Samples and state in on the west edge
set_io_pin_constraint -region left:* -pin_names {s_smp_* s_st_*}

# State out and compensated output on the east edge
set_io_pin_constraint -region right:* -pin_names {m_st_* m_cmp_*}

# Registers, clocks, resets and scan on the south edge
set_io_pin_constraint -region bottom:* \
  -pin_names {s_axil_* core_clk axi_clk core_rst_n axi_rst_n scan_*}
