# tx_const is lifted 40 um off the core's bottom edge, into the cells of the logic band.
foreach inst [$block getInsts] {
  if {[string match *u_tx_const*u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 40 * $::dbu}]
  }
}
