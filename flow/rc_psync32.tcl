# Per-corner wire and via parasitics of psync32's estimates, fitted on the
# extraction of its first routed pass (flow extraction, nominal capacitance,
# 62,603 signal nets, least squares on routed length per layer and cut
# count). The platform's values give Metal1 no capacitance and Metal5 less
# than half of what the extraction finds beside the grid, and they put via
# resistance into the lower layers' wire resistance. Capacitance is scaled
# by 1.12 at slow and 0.88 at fast as sign-off scales its extraction.
# The own checks that load one corner name it in RC_CORNER.
set rc_one_corner [info exists ::env(RC_CORNER)]
set rc_corners {slow 1.12 fast 0.88}
if { $rc_one_corner } {
  set rc_corners [list $::env(RC_CORNER) [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(RC_CORNER)]]
}
foreach {corner scale} $rc_corners {
  set at [expr { $rc_one_corner ? {} : [list -corner $corner] }]
  set_layer_rc {*}$at -layer Metal1 -resistance 6.93E-04 -capacitance [expr { 1.01E-04 * $scale }]
  set_layer_rc {*}$at -layer Metal2 -resistance 4.34E-04 -capacitance [expr { 1.32E-04 * $scale }]
  set_layer_rc {*}$at -layer Metal3 -resistance 4.41E-04 -capacitance [expr { 1.75E-04 * $scale }]
  set_layer_rc {*}$at -layer Metal4 -resistance 4.35E-04 -capacitance [expr { 1.53E-04 * $scale }]
  set_layer_rc {*}$at -layer Metal5 -resistance 4.40E-04 -capacitance [expr { 1.99E-04 * $scale }]
  set_wire_rc {*}$at -signal -resistance 4.45E-04 -capacitance [expr { 1.67E-04 * $scale }]
  set_wire_rc {*}$at -clock -resistance 4.45E-04 -capacitance [expr { 1.67E-04 * $scale }]

  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$at -via $via -resistance 20.0E-3
  }
  set_layer_rc {*}$at -via TopVia1 -resistance 4.0E-3
  set_layer_rc {*}$at -via TopVia2 -resistance 2.2E-3
}
