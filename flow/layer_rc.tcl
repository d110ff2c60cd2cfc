# ROUTING LAYERS
# Capacitance is ground plus coupling per um of global-route length, fitted against the
# sign-off extraction of the routed block at the slow corner. Sign-off scales the
# extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the
# fast corner gets 0.786 of these values below. Resistance does not change with corner.
set_layer_rc -layer Metal1 -resistance 4.4E-04 -capacitance 1.73E-04
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.73E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.78E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.84E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 2.06E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
set_layer_rc -layer TopMetal2 -resistance 7.25E-06 -capacitance 9.01E-05

# VIAS
# Per cut, as sign-off sets them before extraction. Global route counts about twice
# as many Via1 cuts as the detailed router leaves, so Via1 is set lower.
set_layer_rc -via Via1 -resistance 1.5E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# PLACEMENT ESTIMATE
# Fitted on Steiner length. Signals spread over Metal2 to Metal5 and the clock tree
# keeps mostly to Metal2 and Metal3. The resistance carries the vias, about 55 per mm.
set_wire_rc -signal -resistance 1.33E-03 -capacitance 2.14E-04
set_wire_rc -clock -resistance 1.45E-03 -capacitance 2.19E-04

# FAST CORNER
if {[info exists ::env(CORNERS)] && "fast" in $::env(CORNERS)} {
  set_layer_rc -corner fast -layer Metal1 -resistance 4.4E-04 -capacitance 1.36E-04
  set_layer_rc -corner fast -layer Metal2 -resistance 4.4E-04 -capacitance 1.36E-04
  set_layer_rc -corner fast -layer Metal3 -resistance 4.4E-04 -capacitance 1.40E-04
  set_layer_rc -corner fast -layer Metal4 -resistance 4.4E-04 -capacitance 1.45E-04
  set_layer_rc -corner fast -layer Metal5 -resistance 4.4E-04 -capacitance 1.62E-04
  set_wire_rc -corner fast -signal -resistance 1.33E-03 -capacitance 1.68E-04
  set_wire_rc -corner fast -clock -resistance 1.45E-03 -capacitance 1.72E-04
}
