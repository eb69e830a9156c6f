# SRAM READ CAPTURE
# An SRAM's read access takes most of the period at the slow corner (6.81 ns of 8.33 for the 512x32
# gradient memory), while the registers that capture its outputs had been placed where their loads pull
# them, up to 500 um from the memory's pins: on the closing run's layout those wires cost 0.6 to 1.0 ns
# on the gradient read path (func setup -0.179 ns) and broke the 64 fF limit on its outputs, while the
# same registers' outputs had over 5 ns to spare. So each register that an SRAM output reaches through
# at most six gates (placement repair had put up to five buffers and gates on the gradient read path),
# whose reset is tied off, and whose own output has more than SRAM_CAPTURE_SLACK ns to spare at this
# placement, goes beside that output pin just outside the memory's halo, with each gate between whose
# output has no other load. Registers within SRAM_CAPTURE_DISTANCE um of the spot stay.
# Sourced by post_place.tcl ahead of its detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(FLOORPLAN_HALO) ::capture_halo_x ::capture_halo_y
set capture_slack $::env(SRAM_CAPTURE_SLACK)
set capture_distance [expr {$::env(SRAM_CAPTURE_DISTANCE) * $dbu}]
estimate_parasitics -placement

proc ::capture_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match sg13g2_*df* [$master getName]]}]
}

# A register whose asynchronous reset is live stays: its reset buffers were placed for where it stood, and
# moving 93 such registers here broke recovery by 1.74 ns at this placement.
proc ::capture_reset_live {inst} {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
  }
  return 0
}

proc ::capture_q_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set moved_registers 0
set moved_gates 0
set core [$block getCoreArea]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} { error "sram_capture: no position for [$macro getName]/[[$iterm getMTerm] getName]" }
    # Forward through up to three gates; each register found keeps the gates on its way.
    set frontier [list [list [$iterm getNet] {}]]
    set found {}
    for {set level 0} {$level < 7 && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach entry $frontier {
        lassign $entry net gates
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[::capture_register $inst]} {
            if {[[$load getMTerm] getName] eq "D"} { dict set found [$inst getName] $gates }
            continue
          }
          if {$level == 6} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [concat $gates [list $inst]]]
            }
          }
        }
      }
      set frontier $next
    }
    if {$pin_y < $centre_y} {
      set y [expr {[$box yMin] - round(($::capture_halo_y + 2.0) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($::capture_halo_y + 2.0) * $dbu)}]
    }
    set y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $dbu))}]
    dict for {name gates} $found {
      set register [$block findInst $name]
      lassign [$register getLocation] x0 y0
      if {abs($x0 - $pin_x) + abs($y0 - $y) < $capture_distance} continue
      if {[::capture_reset_live $register]} continue
      set slack [::capture_q_slack $register]
      if {$slack eq "" || $slack < $capture_slack} continue
      set followers {}
      foreach gate $gates {
        set loads 0
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
        }
        if {$loads == 1} { lappend followers $gate }
      }
      foreach inst [concat $followers [list $register]] {
        if {[$inst isFixed]} continue
        $inst setLocation $pin_x $y
        $inst setPlacementStatus PLACED
      }
      incr moved_registers
      incr moved_gates [llength $followers]
      puts [format "sram_capture: %s beside %s/%s (%.0f um away, output slack %.3f ns, %d gates)" $name \
        [$macro getName] [[$iterm getMTerm] getName] [expr {(abs($x0 - $pin_x) + abs($y0 - $y)) / double($dbu)}] \
        $slack [llength $followers]]
    }
  }
}
puts "sram_capture: $moved_registers registers and $moved_gates gates moved beside their SRAM outputs"
