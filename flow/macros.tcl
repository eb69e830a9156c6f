proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %-48s %-2s at %8.2f %8.2f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign $::env(FLOORPLAN_HALO) halo_x halo_y

set sine_tab [find_macro *u_sine_tab*u_macro]
set err_win [find_macro *u_err_win*u_macro]
set grad_snap [find_macro *u_grad_snap*u_macro]
set tail_coef [find_macro *u_tail_coef*u_macro]
set tx_ring [find_macro *u_tx_ring*u_macro]
set echo_tap [find_macro *u_echo_tap*u_macro]
set tx_const [find_macro *u_tx_const*u_macro]

# NORTH ROW
# Pins are on the bottom edge, so R0 faces them down into the logic band. The update engine's
# three memories go west, over the engine, halos touching.
set x $core_x0
foreach inst [list $sine_tab $err_win $grad_snap] {
  lassign [macro_size $inst] width height
  put_macro $inst $x [expr {$core_y1 - $height}] R0
  set x [expr {$x + $width + 2 * $halo_x}]
}
set lanes_west [expr {$x - $halo_x}]

# The AFE bridge takes the east end, as wide as its cells need at the planned utilization, and no
# narrower than its pins with a halo each side.
set bridge_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_afe_bridge* [$inst getName]]} {
    set master [$inst getMaster]
    set bridge_area [expr {$bridge_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set bridge_pins [llength [get_ports {afe_*}]]
set bridge_width [expr {max($bridge_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0) / ($core_y1 - $core_y0),
  $bridge_pins * 4 * 0.48 + 2 * $halo_x)}]
set lanes_east [expr {$core_x1 - $bridge_width}]

lassign [macro_size $tx_ring] width height
put_macro $tx_ring [expr {$lanes_east - $width}] [expr {$core_y1 - $height}] R0
set ring_x0 [expr {$lanes_east - $width}]

# tail_coef sits over the middle of the lane row, so the broadcast reaches both ends in one stage.
lassign [macro_size $tail_coef] width height
set coef_x0 [expr {($lanes_west + $lanes_east - $width) / 2}]
if {$coef_x0 < $lanes_west + $halo_x || $coef_x0 + $width + 2 * $halo_x > $ring_x0} {
  error "macro placement: tail_coef at $coef_x0 um overlaps its neighbours in the north row"
}
put_macro $tail_coef $coef_x0 [expr {$core_y1 - $height}] R0

# SOUTH ROW
# MX turns the pins up to the band. The gap between the two keeps the south pins clear of the macros,
# and the synthesizer fills it.
set south_pins [llength [get_ports {core_clk core_rst_n dmt_*}]]
set gap [expr {$south_pins * 3 * 0.48 + 2 * $halo_x}]
set middle [expr {($core_x0 + $core_x1) / 2}]
lassign [macro_size $echo_tap] width height
put_macro $echo_tap [expr {$middle - $gap / 2 - $width}] $core_y0 MX
lassign [macro_size $tx_const] width height
put_macro $tx_const [expr {$middle + $gap / 2}] $core_y0 MX

foreach inst [list $sine_tab $err_win $grad_snap $tail_coef $tx_ring $echo_tap $tx_const] {
  $inst setPlacementStatus FIRM
}
