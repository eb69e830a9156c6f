set misses 0

proc figure {name value target ok} {
  global misses
  if {$ok} {
    puts [format "%-44s %-22s %s" $name $value "met ($target)"]
  } else {
    puts [format "%-44s %-22s %s" $name $value "MISSED ($target)"]
    incr misses
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Trace a clock pin back through gates and buffers to the domain's clock mux.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    foreach {pattern domain} {*u_core_mux* core *u_afe_mux* afe *u_apb_mux* apb} {
      if {[string match $pattern [$source getName]]} { return $domain }
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[is_buffer $source]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and the port that a net reaches, through buffers.
proc net_loads {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# The spare list: name, cell, domain, clock, x, y, orientation.
proc read_spares {path} {
  set spares {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "name\t*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]] ||
        ![string is double -strict [lindex $fields 5]]} {
      error "unparsed line in $path: $line"
    }
    dict set spares [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {[dict size $spares] == 0} { error "no spare cells in $path" }
  return $spares
}

# The clock mux and clock gates that a clock pin is traced back to.
proc clock_sources {inst} {
  set sources {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      lappend sources [$source getName]
      set iterm [$source findITerm CLK]
    } elseif {[is_buffer $source]} {
      set iterm [$source findITerm A]
    } else {
      lappend sources [$source getName]
      break
    }
  }
  return $sources
}

if {[catch {
  source $::env(SETTINGS)
  set spare_list [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "flow/spares.tsv"}]
  set spares [read_spares $spare_list]

  # FLOW SETTINGS
  figure "signal layers" "$settings(MIN_ROUTING_LAYER)-$settings(MAX_ROUTING_LAYER)" "Metal1 to Metal5" \
    [expr {[lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $settings(MAX_ROUTING_LAYER)] >= 0 &&
           [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $settings(MIN_ROUTING_LAYER)] >= 0}]
  figure "pin layers" "$settings(IO_PLACER_V) $settings(IO_PLACER_H)" "Metal2 and Metal3" \
    [expr {[lsort "$settings(IO_PLACER_V) $settings(IO_PLACER_H)"] eq "Metal2 Metal3"}]
  figure "macro halo setting (um)" $settings(MACRO_PLACE_HALO) "20 20" \
    [expr {[lindex $settings(MACRO_PLACE_HALO) 0] == 20 && [lindex $settings(MACRO_PLACE_HALO) 1] == 20}]
  figure "planned utilization (%)" $settings(FLOORPLAN_UTILIZATION) 52 [expr {$settings(FLOORPLAN_UTILIZATION) == 52}]
  figure "planned aspect ratio" $settings(FLOORPLAN_ASPECT) 5 [expr {$settings(FLOORPLAN_ASPECT) == 5}]
  figure "scan chain cap setting" $settings(SCAN_MAX_LENGTH) "at most 1000" [expr {$settings(SCAN_MAX_LENGTH) <= 1000}]

  # UTILIZATION AT THE FLOORPLAN
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
  set block [[$floorplan_db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_dfrbp* [$master getName]]} { incr plain }
  }
  lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
  set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
  figure "floorplan utilization (%)" [format %.2f $utilization] "52 +- 2" [expr {abs($utilization - 52) <= 2}]
  figure "flip-flops without scan at the floorplan" $plain 0 [expr {$plain == 0}]
} message]} {
  puts "check_floorplan: could not run: $message"
  exit 1
}

if {[catch {
  read_db $::env(PLACED_ODB)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    source $::env(FAULT)
  }
  lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

  # OUTLINE
  set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
  puts [format "%-44s %.1f x %.1f" "core (um)" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  figure "core aspect ratio" [format %.2f $aspect] "5 +- 0.25" [expr {abs($aspect - 5) <= 0.25}]

  # MACROS
  # The north row lies along the core's top edge in R0, the south row along its bottom edge in MX.
  set rows {
    *u_sine_tab*u_macro north *u_err_win*u_macro north *u_grad_snap*u_macro north
    *u_tail_coef*u_macro north *u_tx_ring*u_macro north
    *u_echo_tap*u_macro south *u_tx_const*u_macro south
  }
  set macros {}
  foreach {pattern row} $rows {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    figure "macro $pattern" [llength $found] "one" [expr {[llength $found] == 1}]
    if {[llength $found] != 1} continue
    set inst [lindex $found 0]
    lappend macros $inst
    lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {$row eq "north"} {
      set ok [expr {$orient eq "R0" && abs($my1 - $y1) < 0.01}]
      set target "R0 on the top edge"
    } else {
      set ok [expr {$orient eq "MX" && abs($my0 - $y0) < 0.01}]
      set target "MX on the bottom edge"
    }
    figure "  [$inst getName]" [format "%s %.1f %.1f" $orient $mx0 $my0] $target $ok
    figure "  inside the core, fixed" $status "FIRM or LOCKED"       [expr {$mx0 >= $x0 - 0.01 && $mx1 <= $x1 + 0.01 && $my0 >= $y0 - 0.01 && $my1 <= $y1 + 0.01 &&
             $status in {FIRM LOCKED COVER}}]
  }

  # tail_coef over the middle of the lanes, tx_ring at the east, the south row either side of the middle
  set lane_x [list]
  foreach inst [$block getInsts] {
    if {[string match u_tail_fir.g_lane* [$inst getName]]} {
      lappend lane_x [lindex [box_microns [$inst getBBox]] 0]
    }
  }
  if {[llength $lane_x] > 0} {
    set lane_x [lsort -real $lane_x]
    set lane_middle [expr {([lindex $lane_x 0] + [lindex $lane_x end]) / 2}]
    foreach inst $macros {
      if {[string match *u_tail_coef* [$inst getName]]} {
        lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
        set offset [expr {($mx0 + $mx1) / 2 - $lane_middle}]
        figure "tail_coef centre from lane middle (um)" [format %.1f $offset] "within 10% of the core width"           [expr {abs($offset) <= 0.1 * ($x1 - $x0)}]
      }
    }
  }

  # KEEP-OUTS
  set halo [expr {20.0 - 0.01}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach macro $macros {
      lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
      if {$cx1 > $mx0 - $halo && $cx0 < $mx1 + $halo && $cy1 > $my0 - $halo && $cy0 < $my1 + $halo} {
        incr intruders
        if {$intruders <= 5} { puts "  in a keep-out: [$inst getName] by [$macro getName]" }
      }
    }
  }
  figure "cells within 20 um of a macro" $intruders 0 [expr {$intruders == 0}]

  # LEGALITY AND SUPPLIES
  set overlaps 0
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      lassign [box_microns [$first getBBox]] ax0 ay0 ax1 ay1
      lassign [box_microns [$second getBBox]] bx0 by0 bx1 by1
      if {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0} { incr overlaps }
    }
  }
  figure "overlapping macros" $overlaps 0 [expr {$overlaps == 0}]

  set illegal [catch {check_placement} placement_message]
  figure "detailed placement legal" [expr {$illegal ? "no" : "yes"}] "check_placement clean" [expr {!$illegal}]

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr floating
        if {$floating <= 5} { puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  figure "unconnected supply pins" $floating 0 [expr {$floating == 0}]

  # Each SRAM must be reached by Metal5 straps of both supplies, with vias down to its Metal4 pins.
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    set reached {}
    foreach name {VDD VSS} {
      set straps 0
      set vias 0
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            lassign [box_microns $wire] wx0 wy0 wx1 wy1
            if {$wx1 <= $mx0 || $wx0 >= $mx1 || $wy1 <= $my0 || $wy0 >= $my1} continue
            if {[$wire isVia]} {
              incr vias
            } elseif {[[$wire getTechLayer] getName] eq "Metal5"} {
              incr straps
            }
          }
        }
      }
      lappend reached "$name $straps/$vias"
      if {$straps == 0 || $vias == 0} { set reached_ok 0 }
    }
    set ok [expr {![info exists reached_ok]}]
    unset -nocomplain reached_ok
    figure "  grid over [$macro getName]" [join $reached ", "] "Metal5 straps and vias of VDD and VSS" $ok
  }

  # PINS
  # Each edge holds its interfaces. The south pins also lie between echo_tap and tx_const.
  set edges {
    afe_* north tx_tone_* north core_clk south core_rst_n south dmt_* south
    apb_* west scan_* west test_mode west
  }
  set south_lo $die_x0
  set south_hi $die_x1
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    if {[string match *u_echo_tap* [$macro getName]]} { set south_lo $mx1 }
    if {[string match *u_tx_const* [$macro getName]]} { set south_hi $mx0 }
  }
  set wrong 0
  set layers_wrong 0
  set unmatched 0
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edges {
      if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
    }
    if {$expected eq ""} {
      incr unmatched
      puts "  no edge for port $name"
      continue
    }
    incr counted
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      incr wrong
      puts "  unplaced port $name"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      lassign [box_microns $box] px0 py0 px1 py1
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3}} { incr layers_wrong }
      set distances [list north [expr {$die_y1 - $py1}] south [expr {$py0 - $die_y0}]         west [expr {$px0 - $die_x0}] east [expr {$die_x1 - $px1}]]
      set side north
      foreach {edge distance} $distances {
        if {$distance < [dict get $distances $side]} { set side $edge }
      }
      if {$side ne $expected || ($expected eq "south" && ($px0 < $south_lo || $px1 > $south_hi))} {
        incr wrong
        if {$wrong <= 5} { puts "  port $name on the $side edge at [format {%.1f %.1f} $px0 $py0], expected $expected" }
      }
    }
  }
  puts [format "%-44s %d" "ports placed by interface" $counted]
  figure "ports off their edge" $wrong 0 [expr {$wrong == 0}]
  figure "ports with no edge rule" $unmatched 0 [expr {$unmatched == 0}]
  figure "port shapes off Metal2 and Metal3" $layers_wrong 0 [expr {$layers_wrong == 0}]

  # FENCES
  # The APB bank's own registers lie in a fence on the west edge that spans the APB pins.
  set fences {
    apb_fence {u_apb_bank.*} {u_apb_bank.u_core_port.*}
  }
  foreach {fence pattern exclude} $fences {
    set region [$block findRegion $fence]
    figure "fence $fence" [expr {$region eq "NULL" ? "missing" : [$region getRegionType]}] "EXCLUSIVE" \
      [expr {$region ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"}]
    if {$region eq "NULL"} continue
    lassign [box_microns [lindex [$region getBoundaries] 0]] fx0 fy0 fx1 fy1
    set outside 0
    set registers 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match $pattern $name] || ($exclude ne "" && [string match $exclude $name])} continue
      if {[$inst findITerm CLK] eq "NULL"} continue
      incr registers
      lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
      if {$cx0 < $fx0 - 0.01 || $cx1 > $fx1 + 0.01 || $cy0 < $fy0 - 0.01 || $cy1 > $fy1 + 0.01} {
        incr outside
        if {$outside <= 3} { puts "  outside $fence: $name" }
      }
    }
    figure "  $fence registers outside" "$outside of $registers" 0 [expr {$registers > 0 && $outside == 0}]
    if {$fence eq "apb_fence"} {
      set pins_y {}
      foreach bterm [$block getBTerms] {
        if {[string match apb_* [$bterm getName]]} { lappend pins_y [lindex [box_microns [$bterm getBBox]] 1] }
      }
      set pins_y [lsort -real $pins_y]
      figure "  apb_fence west edge, rows (um)" [format "%.1f, %.1f to %.1f" $fx0 $fy0 $fy1] \
        "on the core edge, spanning the APB pins" \
        [expr {abs($fx0 - $x0) < 0.01 && $fy0 <= [lindex $pins_y 0] && $fy1 >= [lindex $pins_y end]}]
    }
  }

  # CLOCK ROOTS
  # The core mux and the root gate stand beside the core_clk pin.
  set clock_box [box_microns [[$block findBTerm core_clk] getBBox]]
  foreach name {u_run_control.u_core_mux.u_cell u_run_control.u_root_gate.u_cell} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      figure "  $name" missing "within 100 um of the core_clk pin" 0
      continue
    }
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    set distance [expr {abs(($cx0 + $cx1) / 2 - [lindex $clock_box 0]) + abs(($cy0 + $cy1) / 2 - [lindex $clock_box 1])}]
    figure "$name from the core_clk pin (um)" [format %.1f $distance] "within 100" [expr {$distance <= 100}]
  }

  # LANE ORDER
  # Reported, not held: lane 0 should lie at the east, and each lane west of the one before it along the
  # sample shift register. Nothing in the flow orders them yet.
  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tail_fir\.g_lane\\\[(\d+)\\\]\.u_lane\.samples} [$inst getName] -> lane]} {
      lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
      dict lappend lanes $lane $cx0
    }
  }
  set previous ""
  set order_ok [expr {[dict size $lanes] > 0}]
  foreach lane [lsort -integer [dict keys $lanes]] {
    set xs [dict get $lanes $lane]
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    puts [format "%-44s %.0f" "lane $lane sample registers, mean x (um)" $mean]
    if {$previous ne "" && $mean >= $previous} { set order_ok 0 }
    set previous $mean
  }
  puts [format "%-44s %s" "lane order" [expr {$order_ok ? "east to west" : "out of order"}]]

  # LAYERS
  set above 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr above }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && [[$bterm getNet] getSigType] ni {POWER GROUND})} { incr above }
      }
    }
  }
  figure "shapes on TopMetal2, signals above Metal5" $above 0 [expr {$above == 0}]

  # SPARE CELLS
  # Every listed spare is at its listed place and FIRM, outside the halos, in the APB fence only if it is
  # an APB spare, and each spare flip-flop is clocked from its own domain, the core ones under the root gate.
  set fence_box {}
  set region [$block findRegion apb_fence]
  if {$region ne "NULL"} { set fence_box [box_microns [lindex [$region getBoundaries] 0]] }
  set missing 0
  set moved 0
  set in_halo 0
  set fence_wrong 0
  set clock_wrong 0
  set spare_flops 0
  dict for {name fields} $spares {
    lassign $fields cell domain clock sx sy orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
      incr missing
      if {$missing <= 3} { puts "  missing spare $name ($cell)" }
      continue
    }
    lassign [$inst getLocation] lx ly
    if {abs([microns $lx] - $sx) > 0.005 || abs([microns $ly] - $sy) > 0.005 || [$inst getOrient] ne $orient ||
        [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr moved
      if {$moved <= 3} { puts [format "  spare %s at %.2f %.2f %s %s, listed at %.2f %.2f %s" $name \
        [microns $lx] [microns $ly] [$inst getOrient] [$inst getPlacementStatus] $sx $sy $orient] }
    }
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach macro $macros {
      lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
      if {$cx1 > $mx0 - $halo && $cx0 < $mx1 + $halo && $cy1 > $my0 - $halo && $cy0 < $my1 + $halo} { incr in_halo }
    }
    if {[llength $fence_box] == 4} {
      lassign $fence_box fx0 fy0 fx1 fy1
      set inside [expr {$cx0 >= $fx0 - 0.01 && $cx1 <= $fx1 + 0.01 && $cy0 >= $fy0 - 0.01 && $cy1 <= $fy1 + 0.01}]
      set touches [expr {$cx1 > $fx0 + 0.01 && $cx0 < $fx1 - 0.01 && $cy1 > $fy0 + 0.01 && $cy0 < $fy1 - 0.01}]
      if {($domain eq "apb" && !$inside) || ($domain ne "apb" && $touches)} {
        incr fence_wrong
        if {$fence_wrong <= 3} { puts "  $domain spare $name [expr {$inside ? {inside} : {outside}}] apb_fence" }
      }
    } else {
      incr fence_wrong
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      incr spare_flops
      set sources [clock_sources $inst]
      set mux [lindex $sources end]
      set ok [string match "*u_${domain}_mux*" $mux]
      if {$domain eq "core" && [lsearch -exact $sources u_run_control.u_root_gate.u_cell] < 0} { set ok 0 }
      if {!$ok} {
        incr clock_wrong
        if {$clock_wrong <= 3} { puts "  $domain spare $name clocked through [join $sources {, }]" }
      }
    }
  }
  set listed [dict size $spares]
  puts [format "%-44s %d (%d flip-flops)" "spare cells listed" $listed $spare_flops]
  figure "spare cells missing or of another cell" $missing 0 [expr {$missing == 0}]
  figure "spare cells off their listed place" $moved "0, FIRM" [expr {$moved == 0}]
  figure "spare cells within 20 um of a macro" $in_halo 0 [expr {$in_halo == 0}]
  figure "spare cells on the wrong side of apb_fence" $fence_wrong 0 [expr {$fence_wrong == 0}]
  figure "spare flip-flops off their domain's clock" $clock_wrong 0 [expr {$clock_wrong == 0}]

  # SCAN CHAINS
  # Listed spare flip-flops are off every chain by design and are left out of the count.
  set domains {}
  set firsts {}
  set plain 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master]} { incr plain }
    if {[string match sg13g2_sdf* $master]} {
      if {[dict exists $spares [$inst getName]]} continue
      incr scan_flops
      dict set domains [$inst getName] [clock_domain $inst]
    }
  }
  figure "flip-flops without scan" $plain 0 [expr {$plain == 0}]

  set on_chain 0
  for {set index 0} {$index < 16} {incr index} {
    set expected [expr {$index < 14 ? "core" : ($index == 14 ? "afe" : "apb")}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set mixed 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 20000} {
      lassign [net_loads $net] pins ports
      if {[llength $pins] > 1} { error "scan_in\[$index\] chain forks after $length flip-flops" }
      if {[llength $pins] == 0} {
        set end [join $ports]
        break
      }
      set last [[lindex $pins 0] getInst]
      incr length
      if {![dict exists $domains [$last getName]] || [dict get $domains [$last getName]] ne $expected} { incr mixed }
      set net [[$last findITerm Q] getNet]
    }
    incr on_chain $length
    set ends_sync [expr {$last ne "" && [string match *first_stage* [$last getName]]}]
    set ok [expr {$end eq "scan_out\[$index\]" && $length > 0 && $length <= 1000 && $mixed == 0 && !$ends_sync}]
    figure "scan chain $index ($expected)" "$length flip-flops"       "1 to 1000, one domain, to scan_out\[$index\], not ending on a first stage" $ok
    if {!$ok} { puts "  ends at '$end', $mixed from another domain, last [expr {$last eq {} ? {none} : [$last getName]}]" }
  }
  figure "scan flip-flops on a chain" "$on_chain of $scan_flops" "all" [expr {$on_chain == $scan_flops}]
} message]} {
  puts "check_floorplan: could not run: $message"
  exit 1
}

if {$misses > 0} {
  puts "check_floorplan: $misses figures missed"
  exit 1
}
puts "check_floorplan: every figure met"
