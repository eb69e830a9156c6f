# MACRO DIODES
# The SRAMs' LEFs give each input's gate area and the ratio of the SRAM's own wire to it
# (ANTENNAMAXAREACAR, up to 70 against the kit's 200), yet check_antennas and repair_antennas can pass a
# Metal2 wire to an SRAM pin whose ratio in the GDS, where the SRAM's own metal and gates are counted, is
# over the kit's limit (make antenna-strict measures it there). Every SRAM
# input gets an sg13g2_antennanp of its own beside its pin, and every gate that an SRAM output drives gets
# one beside it, so that the router joins each diode on the pin's own Metal2 run. The procedure adds a
# diode only where the pin's net has no diode beside the pin that no other pin has taken, so that each ECO
# round can call it again after its buffers have split SRAM nets. The diode goes in the row outside the
# macro's edge in front of the pin, or on the load's own spot, into the fence group where that spot lies
# in a fence, and the caller legalizes it.
#
# ::shiso_macro_diodes TAG returns the number of diodes added; their names start with macro_diode_TAG_.

namespace eval ::shiso_md {
  # A diode on the pin's net counts as beside a macro pin within this reach (um, across plus along the
  # edge) and beside a load within the load reach, each diode for one pin. Legalizing the 1,456 diodes
  # on run 34's placed database (a trial outside the flow) left 80 of them more than 30 um from their
  # pin, at most 94 um, in crowded rows, and 9 beyond these reaches, which the next call replaces.
  variable pin_reach 100.0
  variable load_reach 40.0
}

proc ::shiso_md::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diodes on a net, as a list of {inst x y}.
proc ::shiso_md::diodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [::shiso_md::center $inst] x y
    lappend found [list $inst $x $y]
  }
  return $found
}

# The fence group whose region holds the point, or NULL.
proc ::shiso_md::group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

proc ::shiso_md::add {tag count_name net x y group} {
  upvar 1 $count_name count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "macro diodes: no sg13g2_antennanp in the libraries" }
  set index $count
  while {[$block findInst macro_diode_${tag}_$index] ne "NULL"} { incr index }
  set inst [odb::dbInst_create $block $master macro_diode_${tag}_$index]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $inst }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  if {[[$inst findITerm A] getNet] ne $net} { error "macro diodes: [$inst getName] did not join [$net getName]" }
  incr count
  return $inst
}

proc ::shiso_macro_diodes {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach [expr {$::shiso_md::pin_reach * $dbu}]
  set reach [expr {$::shiso_md::load_reach * $dbu}]
  set row [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  # A diode serves one pin: each that is found or added is claimed.
  array set claimed {}
  set count 0
  set inputs 0
  set loads 0
  set had 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      lassign [$iterm getAvgXY] ok px py
      if {!$ok} { error "macro diodes: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape" }
      if {[$iterm isInputSignal]} {
        incr inputs
        # The pin's edge: the nearer of bottom and top, since the SRAMs' pins lie on one of them.
        if {$py - [$mbox yMin] <= [$mbox yMax] - $py} {
          set ty [expr {[$mbox yMin] - $row}]
        } else {
          set ty [expr {[$mbox yMax] + $row}]
        }
        set beside 0
        foreach diode [::shiso_md::diodes $net] {
          lassign $diode inst dx dy
          if {![info exists claimed([$inst getId])] && abs($dx - $px) + abs($dy - $py) <= $pin_reach} {
            set claimed([$inst getId]) 1
            set beside 1
            break
          }
        }
        if {$beside} { incr had ; continue }
        set claimed([[::shiso_md::add $tag count $net $px $ty [::shiso_md::group_at $px $ty]] getId]) 1
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
          incr loads
          lassign [$load getAvgXY] ok lx ly
          if {!$ok} { lassign [::shiso_md::center $inst] lx ly }
          set beside 0
          foreach diode [::shiso_md::diodes $net] {
            lassign $diode dinst dx dy
            if {![info exists claimed([$dinst getId])] && abs($dx - $lx) + abs($dy - $ly) <= $reach} {
              set claimed([$dinst getId]) 1
              set beside 1
              break
            }
          }
          if {$beside} { incr had ; continue }
          set claimed([[::shiso_md::add $tag count $net $lx $ly [$inst getGroup]] getId]) 1
        }
      }
    }
  }
  puts [format "macro diodes (%s): %d macro inputs and %d gates that macros drive, %d with a diode beside them already, %d diodes added" \
    $tag $inputs $loads $had $count]
  return $count
}
