# Per-corner wire and via parasitics of psync32's estimates, fitted on the
# extraction of its first routed pass (flow extraction, nominal capacitance,
# 62,603 signal nets, least squares on routed length per layer and cut
# count). The platform's values give Metal1 no capacitance and Metal5 less
# than half of what the extraction finds beside the grid, and they put via
# resistance into the lower layers' wire resistance. Capacitance is scaled
# by 1.12 at slow and 0.88 at fast as sign-off scales its extraction.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 6.93E-04 -capacitance [expr { 1.01E-04 * $scale }]
  set_layer_rc -corner $corner -layer Metal2 -resistance 4.34E-04 -capacitance [expr { 1.32E-04 * $scale }]
  set_layer_rc -corner $corner -layer Metal3 -resistance 4.41E-04 -capacitance [expr { 1.75E-04 * $scale }]
  set_layer_rc -corner $corner -layer Metal4 -resistance 4.35E-04 -capacitance [expr { 1.53E-04 * $scale }]
  set_layer_rc -corner $corner -layer Metal5 -resistance 4.40E-04 -capacitance [expr { 1.99E-04 * $scale }]
  set_wire_rc -corner $corner -signal -resistance 4.45E-04 -capacitance [expr { 1.67E-04 * $scale }]
  set_wire_rc -corner $corner -clock -resistance 4.45E-04 -capacitance [expr { 1.67E-04 * $scale }]

  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
