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

# tail_coef sits over the middle of the lane row, so the broadcast reaches both ends in one stage. The
# lanes fill the band west from the AFE bridge, as wide as their cells need at the placement density over
# the band below the north row. Taking the whole band from grad_snap to tx_ring as the lane row put
# tail_coef 500 um west of the placed lanes, since the update engine and the synthesizer take its west part.
source [file join [file dirname [info script]] fences.tcl]
lassign [macro_size $tail_coef] width height
set lanes_area [::shiso_unit_area {u_tail_fir.g_lane*}]
set lanes_width [expr {$lanes_area / $::env(LANE_DENSITY) / ($core_y1 - $core_y0 - $height)}]
set coef_x0 [expr {$lanes_east - $lanes_width / 2 - $width / 2}]
puts [format "Macro placement: lanes %.0f um2, a row %.0f um wide west of %.1f" $lanes_area $lanes_width $lanes_east]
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

# APB FENCE
# The APB bank's fence runs from the south edge up to the north row's halo under sine_tab, beside its pins,
# as wide as its cells need at FENCE_DENSITY.
set sine_y0 [expr {double([[$sine_tab getBBox] yMin]) / $dbu}]
set apb_area [::shiso_fence_members apb_fence]
set apb_width [expr {0.48 * ceil($apb_area / $::env(FENCE_DENSITY) / ($sine_y0 - $halo_y - $core_y0) / 0.48)}]
::shiso_fence_box apb_fence $core_x0 $core_y0 [expr {$core_x0 + $apb_width}] [expr {$sine_y0 - $halo_y}]
