proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "pin placement: no macro matches $pattern"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
lassign $::env(FLOORPLAN_HALO) halo_x halo_y

lassign [macro_box *u_tail_coef*u_macro] coef_x0 coef_y0 coef_x1 coef_y1
lassign [macro_box *u_tx_ring*u_macro] ring_x0 ring_y0 ring_x1 ring_y1
lassign [macro_box *u_echo_tap*u_macro] tap_x0 tap_y0 tap_x1 tap_y1
lassign [macro_box *u_tx_const*u_macro] const_x0 const_y0 const_x1 const_y1
lassign [macro_box *u_sine_tab*u_macro] sine_x0 sine_y0 sine_x1 sine_y1

# NORTH EDGE
# The AFE pins lie over the AFE bridge east of tx_ring, and the constellation pins between tail_coef
# and tx_ring, nearest tx_const. Pins stay off the macros, which block Metal2 to Metal4 under them.
set_io_pin_constraint -pin_names [port_names {afe_*}] \
  -region [format "top:%.2f-%.2f" [expr {$ring_x1 + $halo_x}] [expr {$die_x1 - $halo_x}]]
set_io_pin_constraint -pin_names [port_names {tx_tone_*}] \
  -region [format "top:%.2f-%.2f" [expr {$coef_x1 + $halo_x}] [expr {$ring_x0 - $halo_x}]]

# SOUTH EDGE
# Clock, reset and the DMT streams enter at the middle, between echo_tap and tx_const.
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n dmt_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$tap_x1 + $halo_x}] [expr {$const_x0 - $halo_x}]]

# WEST EDGE
# APB and scan pins lie below the north row.
set_io_pin_constraint -pin_names [port_names {apb_* scan_* test_mode}] \
  -region [format "left:%.2f-%.2f" $halo_y [expr {$sine_y0 - $halo_y}]]
