# ANTENNA ROUND
# The ECO's buffers on long input and crossing nets left wires that break the antenna rule. Diodes go in
# and the detailed route runs again, as the flow does after its own route. The round has a session of its
# own: run after the shift round's incremental global route, which ended with congestion, the router
# refused the repaired guides (DRT-0352).
read_db $::env(ECO_IN)
remove_fillers
check_antennas
set round 0
while {$round < 3 && [repair_antennas]} {
  detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_antenna.rpt -or_seed 7 -verbose 1
  incr round
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
source [file join [file dirname [info script]] spares_lock.tcl]
write_db $::env(ECO_OUT)
