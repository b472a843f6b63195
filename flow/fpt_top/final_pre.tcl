# Before the final report

# Resistance of the M8 and M9 straps, in ohm per um at their width, as in the kit's
# extraction rules, so that the drop analysis can run on the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
