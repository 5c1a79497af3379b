# Carry bit 33 into level 4 of the update multiplier stays zero
read_slang --top xtc_multiplier -G A_WIDTH=18 -G B_WIDTH=18 -G ACC_WIDTH=36 -G NEGATE=1 -G ACCUMULATE=0 -G INITS=3 -G DROP_BITS=13 rtl/xtc_multiplier.sv
proc
opt_clean
dffunmap
setundef -undriven -zero
flatten
sat -seq 1 -prove \reduce[4].level.compress[0].y[33] 0
