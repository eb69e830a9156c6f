# ROUTING
read_db $::env(ECO_IN)
if {![grt::have_routes]} {
  error "eco_route: $::env(ECO_IN) has no global route"
}
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_$::env(ECO_MODE).rpt -or_seed 7 -verbose 1

# ANTENNAS
# The last round repairs antennas in the same session, since a router started afresh on this database
# refuses the extended pin ends that it wrote (DRT-1010).
if {$::env(ECO_MODE) eq "shift"} {
  set round 0
  while {$round < 3 && [repair_antennas]} {
    detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_antenna.rpt -or_seed 7 -verbose 1
    incr round
  }
  check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
