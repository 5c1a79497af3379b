# Addresses that ERROR's compare takes with bit 2 stuck at 1 are mapped anyway
read_slang --top xtc_regs rtl/xtc_pkg.sv rtl/xtc_regs.sv
proc
opt_clean
dffunmap
setundef -undriven -zero
flatten
sat -seq 1 -set write_address[9:3] 0 -set write_address[1:0] 2 -prove mapped 1
