# Database helpers for the target scripts

# Read a database of its own and return its block, so that one session can hold both levels
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    judge 0 "$path holds no block"
    finish
  }
  return [$chip getBlock]
}

# Tell physical-only cells (taps, fill, decaps) from the netlist's cells
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_flop {master} {
  return [regexp {^(ASYNC_)?S?DFF|^SDF} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# Count the instances of a master, by name
proc count_master {block name} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      incr count
    }
  }
  return $count
}
