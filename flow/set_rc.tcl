# LAYER PARASITICS
# The platform's per-layer values, which were correlated with the kit's extraction rules, at each corner
# as sign-off extracts it: capacitance 1.12 times at the slow corner and 0.88 times at the fast, resistance
# as it is, and 20 ohm for each cut of Via1 to Via4 (the platform takes 2). The platform's own values
# go in first for every corner, because the resizer's buffering reads them as the default.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {$corner ni [sta::get_scenes]} continue
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
