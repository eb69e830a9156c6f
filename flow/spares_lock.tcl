# SPARE CELLS DONT_TOUCH
# Only on the routed layout, so that the tree builder took the spare flip-flops as sinks first.
set block [ord::get_db_block]
set handle [open [file join [file dirname [info script]] spares.tsv]]
set count 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "name\t*" $line] || $line eq ""} continue
  set name [lindex [split $line "\t"] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spares: listed spare $name is missing" }
  $inst setDoNotTouch 1
  incr count
}
close $handle
puts "spares: $count spare cells dont_touch"
