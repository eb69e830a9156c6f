read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_FILE) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Group each placed instance by the unit in its name
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set master [$inst getMaster]
  if {[$master isFiller]} { continue }
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match spare_* $name]} {
    set group spare
  } elseif {[regexp {u_tail_fir[./]g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set group lane$lane
  } elseif {[regexp {^\\?(u_[a-z_]+)} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
