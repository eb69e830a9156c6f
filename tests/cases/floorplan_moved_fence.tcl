# One APB bank register is moved to the middle of the core, out of its fence.
foreach inst [$block getInsts] {
  if {[string match u_apb_bank.* [$inst getName]] && ![string match *u_core_port* [$inst getName]] &&
      [$inst findITerm CLK] ne "NULL"} {
    $inst setLocation [expr {1900 * $::dbu}] [expr {400 * $::dbu}]
    break
  }
}
