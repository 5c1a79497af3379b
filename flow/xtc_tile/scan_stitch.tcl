# Tile scan chains

set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_band_rows 4
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
