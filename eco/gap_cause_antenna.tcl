# ANTENNA ROUND
# Diodes for the new wires, in a session of its own as in the flow's rounds. Every placed cell is locked
# first, so that the diodes take free sites and nothing else moves.
read_db $::env(GAP_IN)
remove_fillers
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
check_antennas
set round 0
while {$round < 3 && [repair_antennas]} {
  detailed_route -output_drc $::env(GAP_DIR)/gap_route_drc_antenna.rpt -or_seed 7 -verbose 1
  incr round
}
check_antennas -report_file $::env(GAP_DIR)/gap_antennas.rpt
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(GAP_OUT)
