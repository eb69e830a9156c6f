# CLOCK ROOTS
# The core mux and the root gate go beside the core_clk pin at the middle of the south edge, and the AFE
# mux beside the afe_clk pin, so that each tree starts at its pin. The APB mux feeds only the APB bank and
# already sits in its fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port cells} {
  core_clk {u_run_control.u_core_mux.u_cell u_run_control.u_root_gate.u_cell}
  afe_clk {u_run_control.u_afe_mux.u_cell}
} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] < 1000 ? 15 * $dbu : [[$block getCoreArea] yMax] - 15 * $dbu}]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "post_place: no cell $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
source [file join [file dirname [info script]] sram_capture.tcl]
source [file join [file dirname [info script]] fences.tcl]
::shiso_fence_update
detailed_placement
foreach name {u_run_control.u_core_mux.u_cell u_run_control.u_root_gate.u_cell u_run_control.u_afe_mux.u_cell} {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "post_place: %s at %.1f %.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SUPPLIES
# Buffers that placement repair added have no supply connection until the global rules are applied again.
global_connect
