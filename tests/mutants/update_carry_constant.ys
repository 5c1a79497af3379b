# Carry bit 33 of the update multiplier stays zero
read_slang --top xtc_multiplier -G A_WIDTH=18 -G B_WIDTH=18 -G ACC_WIDTH=36 -G NEGATE=1 -G ACCUMULATE=0 -G INITS=3 -G DROP_BITS=13 rtl/xtc_multiplier.sv
proc
select -module xtc_multiplier
select -clear
opt_clean
dffunmap
setundef -undriven -zero
flatten
sat -seq 1 -prove \reduce[5].level.compress[0].z[33] 0 -show-inputs -show \reduce[5].level.compress[0].z
