# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SHISO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] fences.tcl]

proc ::shiso_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc ::shiso_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}

proc ::shiso_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# CLOCK ROOT
# The tree builder buffered the core_clk pin net twice to reach the two muxes beside it, and the root gate
# drove its first trunk buffer 370 um away with a 0.7 ns slew. The pin buffers go, and a buffer beside the
# root gate drives the trunk. Together they took 0.65 ns off the core registers' mean arrival.
set block [ord::get_db_block]
set pin_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(0|1_[0-9]+__f)_core_clk$} [$inst getName]]} { lappend pin_buffers [$inst getName] }
}
if {[llength $pin_buffers] > 0} {
  remove_buffers {*}$pin_buffers
}
set gate [$block findInst u_run_control.u_root_gate.u_cell]
set gate_net [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$gate_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_root_core_gclock]
set root_net [odb::dbNet_create $block clknet_root_core_gclock]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $gate_net
[$root_buffer findITerm X] connect $root_net
lassign [$gate getLocation] x y
$root_buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
$root_buffer setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement
puts "post_cts: [llength $pin_buffers] buffers taken off the core_clk pin net, one buffer after the root gate"

# FREE-RUNNING BRANCH
# The latency balancer delays the run controller's own registers on the core_clk leg ahead of their mux,
# where scan_clk does not pass, so in shift they came 1.4 ns early. The delay buffers move below the mux.
set free [$block findInst u_run_control.u_core_mux_free.u_cell]
set input [$free findITerm A0]
set moved {}
while {1} {
  set driver [::shiso_driver $input]
  if {$driver eq ""} break
  set upper [$driver getInst]
  if {![string match "sg13g2_buf_*" [[$upper getMaster] getName]]} break
  if {[string match "delaybuf_*" [$upper getName]] && [llength [[$driver getNet] getITerms]] == 2} {
    lappend moved [$upper getName]
  }
  set input [$upper findITerm A]
}
if {[llength $moved] > 0} {
  remove_buffers {*}$moved
  set net [[$free findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set head $net
  lassign [$free getLocation] x y
  for {set index 0} {$index < [llength $moved]} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] delaybuf_free_$index]
    [$cell findITerm A] connect $head
    set head [odb::dbNet_create $block delaybuf_free_net_$index]
    [$cell findITerm X] connect $head
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head
  }
  global_connect
  ::shiso_fence_update
  detailed_placement
  estimate_parasitics -placement
}
puts "post_cts: [llength $moved] delay buffers moved below the free-running core mux"

# RUN CONTROLLER BRANCHES
# The latency balancer pads the run controller's ungated and shadow-gated registers to the latest branch of
# the tree, which puts them up to 0.7 ns after the other registers. Their own delay buffers, ahead of the
# root gate's level, are taken out until each branch's mean lies at the mean of the rest of the core tree.
set core_pins {}
set branches {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name $pin]
  if {![string match "u_run_control.*" $name]} {
    lappend core_pins $pin
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  set input [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set chain {}
  while {1} {
    set driver [::shiso_driver $input]
    if {$driver eq ""} break
    set upper [$driver getInst]
    set master [[$upper getMaster] getName]
    if {[string match "delaybuf_*" [$upper getName]] && [llength [[$driver getNet] getITerms]] == 2} {
      lappend chain $upper
    }
    if {[string match "sg13g2_buf_*" $master]} {
      set input [$upper findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1" && [$upper getName] ne "u_run_control.u_root_gate.u_cell"} {
      set input [$upper findITerm CLK]
    } else {
      break
    }
  }
  set reached [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
  if {[llength $chain] == 0 || $reached eq "u_run_control.u_root_gate.u_cell"} {
    lappend core_pins $pin
    continue
  }
  dict lappend branches [[lindex $chain end] getName] $pin
  set chains([[lindex $chain end] getName]) $chain
}
set target [::shiso_mean $core_pins]
puts [format "post_cts: core_clk mean %.3f ns over %d registers outside the run controller's own branches" $target [llength $core_pins]]

dict for {top pins} $branches {
  set chain $chains($top)
  set arrival [::shiso_mean $pins]
  if {[llength $chain] < 2} {
    puts [format "post_cts: branch under %s at %.3f ns has one delay buffer" $top $arrival]
    continue
  }
  set step [expr {([get_property [::shiso_pin [[lindex $chain 0] findITerm X]] arrival_max_rise] - \
                   [get_property [::shiso_pin [[lindex $chain end] findITerm X]] arrival_max_rise]) / ([llength $chain] - 1)}]
  set count [expr {min([llength $chain], max(0, int(round(($arrival - $target) / $step))))}]
  puts [format "post_cts: branch under %s, %d registers at %.3f ns, %d delay buffers of %.3f ns, removing %d" \
    $top [llength $pins] $arrival [llength $chain] $step $count]
  if {$count > 0} {
    set names {}
    foreach buffer [lrange $chain end-[expr {$count - 1}] end] { lappend names [$buffer getName] }
    remove_buffers {*}$names
  }
}
estimate_parasitics -placement
dict for {top pins} $branches {
  puts [format "post_cts: branch under %s now at %.3f ns" $top [::shiso_mean $pins]]
}

# SCAN CLOCK LEGS
# In shift every register is timed from a port, so the AFE and APB domains must arrive with the core.
# Delay cells go on the scan_clk legs of their clock muxes, ahead of the mux, and the functional trees
# stay as they are. scan_clk is not a clock in this session: a temporary input delay times its net up to
# each mux, and each leg is padded until it arrives with the core's leg within 0.3 ns.
set_input_delay 0.0 -clock core_clk [get_ports scan_clk]
proc ::shiso_shift_arrival {domain tree} {
  return [expr {[get_property [get_pins u_run_control.u_${domain}_mux.u_cell/A1] arrival_max_rise] + $tree}]
}
set core_shift [::shiso_shift_arrival core [expr {$target - [get_property [get_pins u_run_control.u_core_mux.u_cell/A0] arrival_max_rise]}]]
foreach {domain clock} {afe afe_clk apb apb_clk} {
  set mux u_run_control.u_${domain}_mux.u_cell
  set tree [expr {[::shiso_mean [all_registers -clock_pins -clock $clock]] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  set added 0
  while {[::shiso_shift_arrival $domain $tree] < $core_shift - 0.3 && $added < 12} {
    set leg [[$block findInst $mux] findITerm A1]
    set leg_net [$leg getNet]
    set name scan_leg_${domain}_$added
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
    set net [odb::dbNet_create $block scan_leg_${domain}_net_$added]
    $leg disconnect
    [$cell findITerm A] connect $leg_net
    [$cell findITerm X] connect $net
    $leg connect $net
    lassign [[$block findInst $mux] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    incr added
  }
  puts [format "post_cts: %s scan leg %d delay cells, shift arrival %.3f ns against the core's %.3f ns" \
    $domain $added [::shiso_shift_arrival $domain $tree] $core_shift]
}
unset_input_delay -clock core_clk [get_ports scan_clk]

# RESET PORTS
# In shift each reset port reaches its synchronizer's flip-flops straight from the pin, counted from the
# scan_clk mean, and removal there failed by up to 0.74 ns where the synchronizer's clock is late. Two delay
# cells follow each reset port's input buffer. The ports' functional paths are bounded to one period and
# have no hold check, so the delay costs nothing there.
foreach port {core_rst_n afe_rst_n apb_rst_n} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set head $net
  foreach index {0 1} {
    set name reset_delay_${port}_$index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
    [$cell findITerm A] connect $head
    set head [odb::dbNet_create $block reset_delay_${port}_net_$index]
    [$cell findITerm X] connect $head
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head
  }
  puts "post_cts: two delay cells after $port, ahead of [llength $loads] loads"
}

# CLOCK FANOUT
# On release 1.2's placement the tree builder gave eight buffers of the core register tree sixteen loads,
# twice the Liberty's fanout limit. Each such buffer gets a twin on its input net, placed among the half
# of its loads east of their median, which move to the twin, so that the trim and the repairs after
# routing see the tree as it stays.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set placed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
  }
  if {[llength $placed] <= 8} continue
  set moved [lrange [lsort -integer -index 1 $placed] [expr {[llength $placed] / 2}] end]
  set twin [odb::dbInst_create $block [$inst getMaster] clock_twin_$split]
  set twin_net [odb::dbNet_create $block clock_twin_net_$split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  puts "post_cts: [$inst getName] had [llength $placed] loads, [llength $moved] moved to clock_twin_$split"
  incr split
}
puts "post_cts: $split clock buffers over eight loads split"

# TIMING REPAIR
global_connect
::shiso_fence_update
detailed_placement
estimate_parasitics -placement
repair_timing_helper
::shiso_fence_update
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
