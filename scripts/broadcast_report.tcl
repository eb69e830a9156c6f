proc is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc lane_of {name} {
  if {[regexp {^u_tail_fir\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.} $name -> lane]} { return $lane }
  return ""
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

# Routed length of a net, along the centre line of its wire paths.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "net [$net getName] has no routed wire" }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    lassign [list [$point getX] [$point getY]] x y
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
      lassign [list [$point getX] [$point getY]] x y
    }
  }
  return [micron $length]
}

proc pin_positions {net} {
  set positions {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend positions [list [micron $x] [micron $y]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend positions [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $positions
}

# The nets that carry one driver's signal, through the buffers that repair put on it.
proc net_tree {iterm} {
  set nets {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $nets} continue
    lappend nets $net
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || ![is_repeater [$sink getInst]]} continue
      foreach output [[$sink getInst] getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
  return $nets
}

# Data endpoints of one driver pin. Scan data and enable pins are left out because the functional
# mode holds scan_en low, and a chain link from a broadcast register into a lane is not a broadcast.
proc data_endpoints {pin} {
  if {[info exists ::endpoint_memo($pin)]} { return $::endpoint_memo($pin) }
  set endpoints {}
  foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} continue
    if {[get_property $endpoint lib_pin_name] in {SCD SCE}} continue
    lappend endpoints $endpoint
  }
  set ::endpoint_memo($pin) $endpoints
  return $endpoints
}

proc is_flop {cell} {
  set lib_cell [get_property $cell liberty_cell]
  return [expr {![get_property $lib_cell is_memory] && [llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]}]
}

# Follow one register stage at a time from a driver pin, at most `stages` deep, and keep the drivers
# whose data reach a lane register. Each kept driver is one leg of the broadcast.
proc follow {pin stages} {
  if {[info exists ::reach_memo($pin,$stages)]} { return $::reach_memo($pin,$stages) }
  set ::reach_memo($pin,$stages) {}
  set lanes {}
  set targets {}
  set own_cell [get_full_name [get_cells -of_objects $pin]]
  foreach endpoint [data_endpoints $pin] {
    set cell [get_cells -of_objects $endpoint]
    set lane [lane_of [get_full_name $cell]]
    if {$lane ne ""} {
      lappend lanes $lane
      lappend targets $endpoint
      continue
    }
    if {$stages <= 1 || [get_full_name $cell] eq $own_cell || ![is_flop $cell]} continue
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      if {[llength [follow $output [expr {$stages - 1}]]]} {
        lappend targets $endpoint
        break
      }
    }
  }
  set lanes [lsort -unique -integer $lanes]
  set downstream $lanes
  foreach endpoint $targets {
    set cell [get_cells -of_objects $endpoint]
    if {[lane_of [get_full_name $cell]] ne ""} continue
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      lappend downstream {*}[follow $output [expr {$stages - 1}]]
    }
  }
  set downstream [lsort -unique -integer $downstream]
  set name [get_full_name $pin]
  if {[llength $downstream] && (![dict exists $::legs $name] || [dict get $::legs $name depth] < $stages)} {
    dict set ::legs $name [dict create pin $pin lanes $lanes targets $targets depth $stages \
      stage [expr {$::stage_limit - $stages + 1}]]
  }
  set ::reach_memo($pin,$stages) $downstream
  return $downstream
}

if {[catch {
  set odb_file $::env(BROADCAST_ODB)
  set spef_file [expr {[info exists ::env(BROADCAST_SPEF)] ? $::env(BROADCAST_SPEF) : ""}]
  set sdc constraints/shiso_ec_func.sdc
  foreach file [concat $odb_file $spef_file $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  # LIBRARIES
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_db $odb_file
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
  }
  foreach master [lsort -unique $masters] {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }

  # TAIL COEFFICIENT MEMORY
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match u_update_engine.u_tail_coef.g_*.u_macro [$inst getName]]
        && [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 1} { error "[llength $macros] tail_coef macros found, expected one" }
  set macro [lindex $macros 0]
  set macro_cell [get_cells [$macro getName]]

  set lane_names {}
  foreach inst [$block getInsts] {
    set lane [lane_of [$inst getName]]
    if {$lane ne ""} { dict set lane_names $lane 1 }
  }
  set lane_count [dict size $lane_names]
  if {$lane_count == 0} { error "no tail FIR lane found" }

  # A fault is applied before the parasitics are estimated, so that a moved cell is timed where it stands.
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    source $::env(FAULT)
  }

  # CLOCK TREE
  # Before the tree is built the macro's clock comes straight from the root gate.
  set clock_pins [get_pins -of_objects $macro_cell -filter "is_register_clock==1"]
  if {[llength $clock_pins] == 0} { error "no clock pin on [$macro getName]" }
  set clock_tree 0
  foreach driver [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] -filter "direction==output"] {
    if {[get_property [get_property [get_cells -of_objects $driver] liberty_cell] is_buffer]} { set clock_tree 1 }
  }

  # PARASITICS
  if {$spef_file ne ""} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /
    set length_kind "routed"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set length_kind "HPWL"
  }

  # CONSTRAINTS
  # The flow's free scan enable must not leak into a functional-mode report.
  unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
  if {$clock_tree} { set ::clock_tree_built 1 }
  read_sdc $sdc
  if {$clock_tree} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # The SDC's set_load leaves reduced port models behind, so the parasitics are loaded again.
  if {$spef_file ne ""} {
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }

  # BROADCAST LEGS
  # Three register stages cover the memory output register and one broadcast register after it.
  set ::stage_limit 3
  set ::legs {}
  set bit_lanes {}
  foreach pin [get_pins -of_objects $macro_cell -filter "direction==output"] {
    set lanes [follow $pin $::stage_limit]
    if {[llength $lanes]} { dict set bit_lanes [get_property $pin lib_pin_name] $lanes }
  }

  set rows {}
  foreach name [dict keys $::legs] {
    set leg [dict get $::legs $name]
    set pin [dict get $leg pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for $name" }
    set nets [net_tree $iterm]
    set length 0.0
    set xs {}
    foreach net $nets {
      set positions [pin_positions $net]
      set net_xs [lmap position $positions { lindex $position 0 }]
      set net_ys [lmap position $positions { lindex $position 1 }]
      lappend xs {*}$net_xs
      if {$spef_file ne ""} {
        set length [expr {$length + [routed_length $net]}]
      } else {
        set length [expr {$length + [tcl::mathfunc::max {*}$net_xs] - [tcl::mathfunc::min {*}$net_xs]
          + [tcl::mathfunc::max {*}$net_ys] - [tcl::mathfunc::min {*}$net_ys]}]
      }
    }
    set path [lindex [find_timing_paths -through $pin -to [dict get $leg targets] -path_delay max \
      -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "no timed path through $name" }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { error "unconstrained path through $name" }
    lappend rows [list $name [dict get $leg stage] [llength $nets] $length \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [llength [dict get $leg lanes]] $slack \
      [get_full_name [get_property $path endpoint]]]
  }

  # REPORT
  set by_length [lsort -real -decreasing -index 3 $rows]
  set by_slack [lsort -real -increasing -index 7 $rows]
  set shown [lrange $by_length 0 7]
  if {[llength $by_slack] && [lindex $by_slack 0] ni $shown} { lappend shown [lindex $by_slack 0] }
  puts [format "%-56s %5s %4s %9s %9s %9s %8s %5s %8s" driver stage nets "length um" "x from" "x to" "span um" lanes "slack ns"]
  foreach row $shown {
    lassign $row name stage net_count length x_from x_to lanes slack
    puts [format "%-56s %5d %4d %9.1f %9.1f %9.1f %8.1f %5d %8.3f" $name $stage $net_count $length \
      $x_from $x_to [expr {$x_to - $x_from}] $lanes $slack]
  }

  puts ""
  puts [format "%5s %4s %14s %12s %9s %15s" stage legs "longest um" "widest um" lanes "worst slack ns"]
  foreach stage [lsort -unique -integer [lmap row $rows { lindex $row 1 }]] {
    set stage_rows [lsearch -all -inline -index 1 -integer $rows $stage]
    set lanes [lsort -unique -integer [lmap row $stage_rows { lindex $row 6 }]]
    puts [format "%5d %4d %14.1f %12.1f %9s %15.3f" $stage [llength $stage_rows] \
      [tcl::mathfunc::max {*}[lmap row $stage_rows { lindex $row 3 }]] \
      [tcl::mathfunc::max {*}[lmap row $stage_rows { expr {[lindex $row 5] - [lindex $row 4]} }]] \
      [join $lanes /] [tcl::mathfunc::min {*}[lmap row $stage_rows { lindex $row 7 }]]]
  }

  set misses {}
  set to_lanes [lsearch -all -inline -not -index 6 $rows 0]
  if {[llength $to_lanes] == 0} { lappend misses "no broadcast net from [$macro getName] reaches a lane" }
  dict for {bit lanes} $bit_lanes {
    if {[llength $lanes] != $lane_count} { lappend misses "$bit reaches [llength $lanes] of $lane_count lanes" }
  }
  if {[llength $by_slack]} {
    lassign [lindex $by_slack 0] worst_name - - - - - - worst_slack worst_endpoint
    lassign [lindex $by_length 0] long_name - - long_length x_from x_to
    puts [format "broadcast_report: %d bits, %d legs (%s lengths, clock %s), longest %.1f um at %s spanning %.1f um,\
      worst setup slack %.3f ns through %s to %s" [dict size $bit_lanes] [llength $rows] $length_kind \
      [expr {$clock_tree ? "propagated" : "ideal"}] $long_length $long_name [expr {$x_to - $x_from}] \
      $worst_slack $worst_name $worst_endpoint]
    if {$worst_slack < 0} { lappend misses [format "negative setup slack %.3f ns through %s" $worst_slack $worst_name] }
  }
} message]} {
  puts "broadcast_report: could not run: $message"
  exit 1
}

if {[llength $misses]} {
  foreach miss $misses { puts "broadcast_report: $miss" }
  exit 1
}
puts "broadcast_report: broadcast slack met"
