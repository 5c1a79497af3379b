# Tile scan insertion

set scan_enable_port scan_en
source [file join [file dirname [info script]] .. common scan_replace.tcl]
source [file join [file dirname [info script]] .. common clock_gate_test.tcl]
