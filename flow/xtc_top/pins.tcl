# xtc_top pin sides

source [file join [file dirname [info script]] geometry.tcl]

# Clock root in the middle of the south edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 10}] [expr {$middle + 10}]] \
  -pin_names {core_clk}

# Samples and state in on the west edge
# The samples face the SRAM columns, where the window logic takes them.
set sram_top [expr {$sram_y + 2 * $sram_pitch_y + $sram_height}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $sram_y $sram_top] -pin_names {s_smp_tdata*}
set_io_pin_constraint -region left:* \
  -pin_names {s_smp_tvalid s_smp_tready s_smp_tlast s_smp_tuser s_st_*}

# State out and compensated output on the east edge
# core_rst_n clears both output valids directly, so the handshakes of the
# output streams take the 30 um of the edge just above the south strip,
# where the reset comes from.
set_io_pin_constraint -region [format "right:%.3f-%.3f" $array_y [expr {$array_y + 30}]] \
  -pin_names {m_st_tvalid m_st_tready m_st_tlast m_st_tuser m_cmp_tvalid m_cmp_tready m_cmp_tlast m_cmp_tuser}
set_io_pin_constraint -region right:* -pin_names {m_st_tdata* m_cmp_tdata*}

# Registers, resets and scan on the rest of the south edge
set_io_pin_constraint -region bottom:* -pin_names {s_axil_* axi_clk core_rst_n axi_rst_n scan_*}
