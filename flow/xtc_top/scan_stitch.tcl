# Top scan chains

# Four chains of core_clk flops and one of axi_clk flops follow the tiles' 32
set scan_chains {}
for {set chain 32} {$chain < 37} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_chain_clocks {core_clk core_clk core_clk core_clk axi_clk}
set scan_band_rows 4
set scan_end_low 1
set scan_before_pins 1
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
