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
# Each output buffer spans the edge, and its control sits in the middle,
# where TREADY reaches every copy of the read select. The handshakes take the
# 30 um at the middle of the edge.
set east_middle [expr {$array_y + $array_height / 2}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$east_middle - 15}] [expr {$east_middle + 15}]] \
  -pin_names {m_st_tvalid m_st_tready m_st_tlast m_st_tuser m_cmp_tvalid m_cmp_tready m_cmp_tlast m_cmp_tuser}
set_io_pin_constraint -region right:* -pin_names {m_st_tdata* m_cmp_tdata*}

# Tiles' scan ports on the side edges, at each tile's row
# A tile's chains enter and leave on its south edge. From the south edge the
# ports of rows 2 and 3 lay 330 to 500 um away and missed the functional
# mode's half-period budget by up to 123 ps; from the nearer side edge the
# run is at most 170 um, along the channel under the tile's row.
set tile_scan_pins {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set lane [expr {$tile % 2}]
  set pair [expr {$tile / 2}]
  set upper [expr {$pair >= $first_row_pairs}]
  set row [expr {2 * $lane + $upper}]
  set column [expr {$pair - $upper * $first_row_pairs}]
  set bottom [expr {$array_y + $row * $pitch_y}]
  set side [expr {$column < 2 ? "left" : "right"}]
  set pins {}
  foreach chain [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side [expr {$bottom - 8}] [expr {$bottom + 8}]] \
    -pin_names $pins
  lappend tile_scan_pins {*}$pins
}

# Core reset below the west strip's channel
# The input streams' ready registers take core_rst_n several gates before
# their D pins, so the pin sits below them. reset_registers.tcl brings the
# other registers that take it into the south strip.
set reset_x [expr {$sram_west_x + $sram_width + $sram_channel / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$reset_x - 4}] [expr {$reset_x + 4}]] \
  -pin_names {core_rst_n}

# The top's own chains, registers, clocks and axi_rst_n on the south edge
set top_scan_pins {scan_en}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind chain] && $chain >= 2 * $tile_count} {
    lappend top_scan_pins [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names [concat {s_axil_* axi_clk axi_rst_n} $top_scan_pins]
