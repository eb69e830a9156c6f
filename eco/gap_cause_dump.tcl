# Placement of the ECO's layout for its picture (eco/gap_cause_picture.py, make layout-picture-eco).
# Reads release 1.0's final database first and keeps its instance names, then the ECO's database, and
# writes one line a placed instance: "added" for an instance that release 1.0 does not have, "macro" for
# an SRAM, "kept" for the rest. Filler cells are left out of both the names and the picture.
proc gap_dump_names {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isFiller]} { continue }
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $db
  return $names
}

set start [gap_dump_names $::env(START_ODB)]
if {[dict size $start] == 0} { error "gap_cause_dump: no instances in $::env(START_ODB)" }

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_FILE) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set added 0
set antennas 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || ![$inst isPlaced]} { continue }
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $start [$inst getName]]} {
    set group kept
    incr kept
  } else {
    set group added
    incr added
    if {[$master getType] eq "CORE_ANTENNACELL"} { incr antennas }
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "gap_cause_dump: $added instances added to release 1.0's [dict size $start] ($antennas of them antenna diodes,\
  [expr {$added - $antennas}] other cells), $kept kept"
if {$added == 0} { error "gap_cause_dump: the ECO's database adds no instance" }
