# ROUTE STAGE DIODES (PRE_GLOBAL_ROUTE_TCL)
# Before global routing, a diode beside each SRAM input and beside each gate that an SRAM drives
# (flow/macro_diodes.tcl), legalized where they stand, with their supplies joined.
source [file join [file dirname [info script]] macro_diodes.tcl]
::shiso_macro_diodes grt
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
