# FIXED PINS
# Every pin goes back to its handed-over position. The scan ports do not exist until the chains are
# stitched, so each call places only the pins that exist and are not yet placed.
set block [ord::get_db_block]
set placed 0
set file [open [file join [file dirname [info script]] pin_positions.tcl]]
foreach line [split [read $file] \n] {
  if {![regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  eval $line
  incr placed
}
close $file
puts "place_pins: $placed pins placed at their handed-over positions"
