# SRAM clocks off the macro tree

# Take the SRAMs' clock pins off core_clk before the tree is built. The
# builder would put them on one macro tree with the tiles, clocked well
# before the registers that drive them. cts_post.tcl hangs them on the
# register tree.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  [$inst findITerm clk] disconnect
  incr released
}
puts "cts_pre.tcl: $released SRAM clock pins taken off the clock net"
