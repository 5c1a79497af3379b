# xtc_top power grid

source [file join [file dirname [info script]] geometry.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M7 straps
# M6 crosses every tile and lands on its M5 pins. The west strip gets M7
# straps at twice the density of the array.
set west_straps [expr {int(($array_x - $core_margin_x) / 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 \
  -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
  -offset [expr {$west_straps * 5.4 + 1.35}]
# Space the V6 cuts 78 nm apart, because pdngen's default arrays break the
# deck's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 mesh
# Both layers carry power only. Straps of 1.6 um keep 2.7 um apart in the
# array and 1.1 um in the west strip, above the 1 um spacing of wide M8 and
# M9. Every bump pad covers at least one strap of each rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.08 \
  -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 \
  -offset [expr {$west_straps * 5.4 + 1.08}]
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart, because the default arrays break the
# layout check of the wires.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile brings its own grid up to M5 pins, which the M6 straps join.
define_pdn_grid -name tiles -macro -cells xtc_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs
# The M4 rails of the SRAMs get their own dense M5 straps, joined to M6.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
