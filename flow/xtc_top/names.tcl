# xtc_top names that SPEF cannot carry

# cts_post.tcl named the tiles' pad chains after their instances with the brackets and dots replaced, which
# kept the escapes: g_tile\[0\].u_tile gave g_tile\_0\__u_tile_pad_0_0. SPEF reads \_ as a syntax error
# (STA-1670), so such nets and cells lose the stray escapes before anything is written.
proc fix_escaped_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first "\\_" $name] >= 0} {
      $net rename [string map [list "\\_" "_"] $name]
      incr renamed
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\\_" $name] >= 0} {
      $inst rename [string map [list "\\_" "_"] $name]
      incr renamed
    }
  }
  puts "names.tcl: renamed $renamed nets and cells with stray escapes"

  # A net named like a cell reads in SPEF as that cell's pin: cts_post.tcl gave each clock buffer the name of
  # the net it drives, and OpenSTA then dropped those nets' inner nodes (STA-1652 on tile_clock_row1_east:12).
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      if {[$block findNet $new_name] ne "NULL"} {
        error "names.tcl: $new_name is taken"
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "names.tcl: renamed $renamed nets that share a cell's name"
}
