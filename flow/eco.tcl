# LIBRARIES
# Both corners in one session, each with its own parasitics from the routed layout. The standard cells'
# Liberty is the flow's copy, which sign-off reads too (the kit's later revision differs in pin capacitance
# ranges and footprints).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(ECO_IN)
source flow/set_rc.tcl
read_spef -corner slow $::env(ECO_SPEF).slow.spef
read_spef -corner fast $::env(ECO_SPEF).fast.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*sg13g2_lgcp_1 *sg13g2_sighold *sg13g2_slgcp_1 *sg13g2_dfrbp_2}]

report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
# Nets whose pins change or whose cells move lose their wires, and the router connects them again.
set block [ord::get_db_block]
proc ::eco_pins {net} {
  set names {}
  foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  return [lsort $names]
}
proc ::eco_snapshot {} {
  array unset ::before_pins
  array unset ::before_place
  foreach net [[ord::get_db_block] getNets] { set ::before_pins([$net getId]) [::eco_pins $net] }
  foreach inst [[ord::get_db_block] getInsts] { set ::before_place([$inst getName]) [$inst getLocation] }
}
proc ::eco_unwire_changed {} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set moved [expr {![info exists ::before_pins([$net getId])] || $::before_pins([$net getId]) ne [::eco_pins $net]}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![info exists ::before_place($name)] || $::before_place($name) ne [[$iterm getInst] getLocation]} {
          set moved 1
          break
        }
      }
    }
    set wire [$net getWire]
    if {$moved && $wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  return $changed
}

# CLOCK NETWORKS
# No round buffers or resizes a clock net of either mode. In func scan_clk is a plain net up to its muxes, and
# in shift the functional clocks are, so the networks are traced from every clock port through to the
# register and macro clock pins, and held.
set mode $::env(ECO_MODE)
set held_nets {}
set held_cells {}
set work {}
foreach port {core_clk afe_clk apb_clk scan_clk} {
  lappend work [[$block findBTerm $port] getNet]
}
array set seen {}
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[info exists seen([$net getId])]} continue
  set seen([$net getId]) 1
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match *lgcp* [$master getName]]
    if {[$master isBlock] || (!$gate && [$master findMTerm CLK] ne "NULL")} continue
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend held_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
    }
  }
}
# Gates and muxes stay free, since their enables and selects are data that repair may buffer, and
# their outputs are held nets.
set cells {}
foreach inst [lsort -unique $held_cells] {
  set clock_only 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![info exists seen([[$iterm getNet] getId])]} {
      set clock_only 0
    }
  }
  if {$clock_only} { lappend cells $inst }
}
set held_cells $cells
foreach net $held_nets { $net setDoNotTouch 1 }
foreach inst $held_cells { $inst setDoNotTouch 1 }
puts "eco: [llength $held_nets] clock nets and [llength $held_cells] clock cells held"

# FUNCTIONAL GUARD
# The shift round sees only the shift constraints, so its hold repair would put delay anywhere on a path
# that func needs. The nets of the pins that flow/func_guard.tcl found on func's critical paths are held;
# a name that no longer matches the database stops the round.
if {[info exists ::env(ECO_GUARD)] && $::env(ECO_GUARD) ne ""} {
  set guard_file [open $::env(ECO_GUARD)]
  set guarded 0
  foreach name [split [read $guard_file] "\n"] {
    if {$name eq "" || [string index $name 0] eq "#"} continue
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} {
      set inst [$block findInst $inst_name]
      # The database keeps the brackets of a register's name escaped, and the timer's names drop them.
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
      if {$inst eq "NULL"} { error "eco: guarded pin $name: no instance $inst_name" }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL"} { error "eco: guarded pin $name: no pin $term_name" }
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
      if {$bterm eq "NULL"} { error "eco: guarded port $name not found" }
      set net [$bterm getNet]
    }
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
    incr guarded
  }
  close $guard_file
  puts "eco: $guarded nets on func's critical paths held (from $::env(ECO_GUARD))"
}
::eco_snapshot

# REPAIR
remove_fillers
source flow/fastroute.tcl
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}
source flow/fences.tcl
::shiso_fence_update
detailed_placement
check_placement -verbose
puts "eco: $mode repair took the wires off [::eco_unwire_changed] nets"

# PIN EXTENSIONS
# The flow's router ends a wire at a port or an SRAM pin with an extended point after a short jog, and
# read back from the database the router takes the jog's corner out and refuses the diagonal that is
# left (DRT-1010). Every such wire is taken off and its net touched, so that the incremental route takes
# it again. A held clock net is only routed again, never buffered. The refused wires were seen on a layout
# whose patches an extraction in the route stage had dropped, and that was probably their cause.
set dec [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1 }
  }
  if {!$edge} continue
  $dec begin $wire
  set found 0
  while {1} {
    set op [$dec next]
    if {$op == 12} break
    if {$op == 5} { set found 1 ; break }
  }
  if {!$found} continue
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  odb::dbWire_destroy $wire
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set cell [$iterm getInst]
      set cell_held [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $cell setDoNotTouch $cell_held
      break
    }
  }
  $net setDoNotTouch $held
  incr extended
}
puts "eco: $extended wires with extended pin ends taken off"

# ROUTING
# The shift round's incremental global route ended with congestion (GRT-0116) after its hold buffers at
# the APB inputs, with or without the pin ends above, and the detailed route cleared it.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_$mode.rpt -or_seed 7 -verbose 1

if {$mode eq "shift"} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
}
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
write_db $::env(ECO_OUT)
