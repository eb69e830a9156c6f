# CLOCK GATE CLONING
# A lane, synthesizer or update-engine gate clocks several hundred registers across up to 1.5 mm, and
# the tree below one gate then sets the whole core latency. Each gate is split into copies that share
# its clock and enables, one for each compact group of at most CLONE_GROUP_SIZE sinks, so that the
# gates sit upstream of the leaf window and the trunk balances them. The root gate and the shadow gate
# are left whole: the stop-restart bench probes the root gate, and the shadow gate is small.

proc ::shiso_split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] [expr {$axis - 1}]] [$sink getId] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [::shiso_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [::shiso_split_sinks [lrange $sorted $half end] $size]]
}

proc ::shiso_centroid {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $sinks]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set block [ord::get_db_block]
set group_size $::env(CLONE_GROUP_SIZE)
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match "u_run_control.*" $name]} continue
  lappend gates $inst
}

set clones 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set master [$gate getMaster]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [::shiso_split_sinks $sinks $group_size]

  # FIRST GROUP STAYS ON THE ORIGINAL GATE
  lassign [::shiso_centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set stem [string map {.u_cell {}} [$gate getName]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master "${stem}_$index.u_cell"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_$index"]
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    lassign [::shiso_centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clone_gates: [llength $gates] gates, $clones copies added, at most $group_size sinks each"

# CORE CLOCK MUX
# The run controller's ungated registers and its shadow gate take their clock from a copy of the core clock
# mux, so that the mux ahead of the root gate drives the gate alone and no tree stands between them.
set mux [$block findInst u_run_control.u_core_mux.u_cell]
set mux_net [[$mux findITerm X] getNet]
set free [odb::dbInst_create $block [$mux getMaster] u_run_control.u_core_mux_free.u_cell]
foreach pin {A0 A1 S} {
  [$free findITerm $pin] connect [[$mux findITerm $pin] getNet]
}
set free_net [odb::dbNet_create $block u_run_control.core_clock_free]
[$free findITerm X] connect $free_net
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] getName] eq "u_run_control.u_root_gate.u_cell"} continue
  $iterm disconnect
  $iterm connect $free_net
}
lassign [$mux getLocation] x y
$free setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
$free setPlacementStatus PLACED
puts "clone_gates: [llength [$free_net getITerms]] pins moved to the free-running core mux"

# ENABLE NETS
# Each gate's enable now reaches up to a hundred copies, so the nets are buffered again before the tree.
source [file join [file dirname [info script]] fences.tcl]
::shiso_fence_update
detailed_placement
estimate_parasitics -placement
repair_design

# CLOCK ROOTS
# The two core muxes and the root gate stay beside the core_clk pin, where placement put them. Left free,
# the tree builder moved the root gate 390 um into the strip and the free-running mux 1.4 mm west, which
# cost 1 ns of insertion in the wires and buffers between them and the pin.
foreach name {u_run_control.u_core_mux.u_cell u_run_control.u_core_mux_free.u_cell u_run_control.u_root_gate.u_cell} {
  [$block findInst $name] setPlacementStatus FIRM
}
