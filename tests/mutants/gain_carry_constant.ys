# Carry bit 14 of the gain multiplier stays zero
read_slang --top xtc_multiplier -G A_WIDTH=18 -G B_WIDTH=16 -G ACC_WIDTH=35 -G B_SIGNED=0 -G ACCUMULATE=0 -G DROP_BITS=15 rtl/xtc_multiplier.sv
proc
select -module xtc_multiplier
select -clear
opt_clean
dffunmap
setundef -undriven -zero
flatten
sat -seq 1 -prove \reduce[2].level.compress[1].z[14] 0
