# Four delay cells are put between one core leaf buffer and its registers, as a broken leaf buffer would be.
set block [ord::get_db_block]
set leaf_pin [lindex [all_registers -clock_pins -clock core_clk] 100]
set leaf_net [$block findNet [get_full_name [get_nets -of_objects $leaf_pin]]]
set sinks {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set head $leaf_net
foreach index {0 1 2 3} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clock_fault_$index]
  [$cell findITerm A] connect $head
  set head [odb::dbNet_create $block clock_fault_$index]
  [$cell findITerm X] connect $head
}
foreach iterm $sinks {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $head
}
puts "clock_report: fault: [llength $sinks] sinks of [$leaf_net getName] moved behind four delay cells"
