# xtc_top hook after global placement without pins

# Fix the reset port registers, then stitch the chains around them
source [file join [file dirname [info script]] reset_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
