# xtc_top parasitics of the routed database

# Extract in a session of its own: extraction drops the router's patches from the database in memory, and the
# ECO must route over the wires as they stand (runs/xtc_tile_eco_1.rst).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ODB)

# Take the stray escapes out of the pad chains' names, and keep the database that the SPEF names
source [file join [file dirname [file normalize [info script]]] names.tcl]
fix_escaped_names
write_db $::env(ECO_NAMED_ODB)

# Give the cuts the resistance that sign-off's extraction gives them (ECO_CUT_OHMS: layer and ohms a cut),
# since the kit's technology LEF has none, so that the ECO repairs on the parasitics that sign-off reads
if {[info exists ::env(ECO_CUT_OHMS)] && $::env(ECO_CUT_OHMS) ne ""} {
  foreach {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  puts "eco_extract.tcl: cut resistances $::env(ECO_CUT_OHMS)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco_extract.tcl: wrote $::env(ECO_SPEF)"
