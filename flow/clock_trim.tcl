# CORE CLOCK LATENCY TRIM
# The core registers' mean arrival must land within 0.05 ns of CORE_CLOCK_LATENCY at the slow corner, and
# placement estimates of the tree were 0.3 to 0.8 ns off the routed figure. So the routed layout is
# extracted as sign-off extracts it, and delay cells go between the core_clk pin and its two muxes, above
# every gate and shared by the gated and free-running branches, until the mean is on target. scan_clk
# enters the muxes on their other leg, so shift is not moved.
set block [ord::get_db_block]
set work $::env(RESULTS_DIR)/clock_trim
file mkdir $work

# The extraction runs in a session of its own on a copy of the database, because extract_parasitics drops
# the router's patches from the wires it reads (16,291 Metal2 minimum-area markers when it ran here).
set ::trim_script [file join [file dirname [info script]] extract.sh]
proc ::trim_extract {work} {
  write_db $work/trim.odb
  exec $::trim_script $work/trim.odb $work/trim
  file delete $work/trim.odb
  read_spef -corner slow $work/trim.slow.spef
  read_spef -corner fast $work/trim.fast.spef
}

proc ::trim_mean {} {
  set total 0.0
  set pins [all_registers -clock_pins -clock core_clk]
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# MEASURE
# Parasitics go in ahead of the SDC, which measures the mean clock arrival as it is read.
::trim_extract $work
set ::clock_tree_built 1
read_sdc $::env(SHISO_SDC)
set_propagated_clock [all_clocks]
set target $::env(CORE_CLOCK_LATENCY)
set mean [::trim_mean]
puts [format "clock_trim: core_clk mean %.3f ns on the routed layout, target %.3f ns" $mean $target]
if {$mean > $target + 0.05} {
  puts "clock_trim: the mean is over the target and only delay can be added here"
}

# PADS
# Each step tries every cell and keeps the one that brings the mean nearest the target, while that is
# nearer than before. The new nets are short and have no parasitics yet, so each step reads a little early.
set port_bterm [$block findBTerm core_clk]
set port_net [$port_bterm getNet]
set box [[lindex [$port_bterm getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [[$block getCoreArea] yMin]
set pads {}
set changed [list $port_net]

proc ::trim_insert {master name net x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc ::trim_remove {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

global_route -start_incremental
while {[llength $pads] < 20} {
  set name clock_pad_[llength $pads]
  set best ""
  set best_mean $mean
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} {
    set cell [::trim_insert $master $name $port_net $x $y]
    set trial [::trim_mean]
    ::trim_remove $cell
    if {abs($trial - $target) < abs($best_mean - $target)} {
      set best $master
      set best_mean $trial
    }
  }
  if {$best eq ""} break
  set cell [::trim_insert $best $name $port_net $x $y]
  lappend pads $cell
  set port_net [[$cell findITerm X] getNet]
  lappend changed $port_net
  set mean [::trim_mean]
  puts [format "clock_trim: %s %s, mean %.3f ns" $name $best $mean]
}
puts "clock_trim: [llength $pads] delay cells after the core_clk pin"

# ROUTING
if {[llength $pads] > 0} {
  global_connect
  detailed_placement
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
} else {
  global_route -end_incremental
}
