# SPARE CELLS
# The groups listed in spares.tsv go in after global placement and scan stitching, FIRM at their listed
# places, so that legalization and repair work round them. They stay off dont_touch until routing is done,
# because the tree builder stops on a dont_touch flip-flop (ODB-0370).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list [file join [file dirname [info script]] spares.tsv]
set apb_group [lindex [[$block findRegion apb_fence] getGroups] 0]

proc spare_tie {block stem level} {
  set net [$block findNet "${stem}_$level"]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block "${stem}_$level"] }
  return $net
}

set handle [open $list]
set count 0
set flops [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "name\t*" $line] || $line eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 7} { error "spares: unparsed line in $list: $line" }
  lassign $fields name cell domain clock x y orientation
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell for $name" }
  if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  if {$domain eq "apb"} { $apb_group addInst $inst }
  if {![regexp {^(spare_[a-z]+_[0-9]+)_} $name -> stem]} { error "spares: $name names no group" }

  # TIES AND CLOCK
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$pin eq "L_LO"} { $iterm connect [spare_tie $block $stem low] }
      if {$pin eq "L_HI"} { $iterm connect [spare_tie $block $stem high] }
      continue
    }
    if {![$iterm isInputSignal]} continue
    if {$pin eq "CLK"} {
      set net [$block findNet $clock]
      if {$net eq "NULL"} { error "spares: no clock net $clock for $name" }
      $iterm connect $net
      dict incr flops $domain
    } elseif {$pin eq "RESET_B"} {
      $iterm connect [spare_tie $block $stem high]
    } else {
      $iterm connect [spare_tie $block $stem low]
    }
  }
  incr count
}
close $handle
if {$count == 0} { error "spares: no cells in $list" }
puts "spares: $count cells placed FIRM, flip-flops by domain: $flops"

# SUPPLIES
global_connect
