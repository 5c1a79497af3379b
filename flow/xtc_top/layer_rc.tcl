# Resistance of the power layers

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero, so that the drop analysis can run on the bump mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the stray escapes out of the pad chains' names ahead of the SPEF
source [file join [file dirname [file normalize [info script]]] names.tcl]
fix_escaped_names
