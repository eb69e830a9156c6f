# ROUTING
read_db $::env(ECO_IN)
if {![grt::have_routes]} {
  error "eco_route: $::env(ECO_IN) has no global route"
}
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_$::env(ECO_MODE).rpt -or_seed 7 -verbose 1
if {$::env(ECO_MODE) eq "shift"} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
