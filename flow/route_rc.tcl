# Layer RC of the routing estimate

# Set each routing layer's RC from sign-off's extraction
# The platform's layer figures give Metal5 half the capacitance that
# sign-off extracts on this design, and Metal2 and Metal3 four to six times
# its resistance, so the global-route estimate missed the load of long
# Metal5 nets. The values below were fitted on route-22's final database
# (92,233 signal nets): 0.44 ohm/um on every routing layer, 20 ohm a cut,
# and the median capacitance of nets that run mostly on one layer. They
# are nominal and take the slow corner's scale of wire_rc.tcl.
foreach {layer capacitance} {Metal2 1.47e-4 Metal3 1.89e-4 Metal4 1.70e-4 Metal5 1.81e-4} {
  set_layer_rc -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $rc_scale}]
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0e-2
}
