# CORE CLOCK LATENCY TRIM
# The core registers' mean arrival must land within 0.05 ns of CORE_CLOCK_LATENCY at the slow corner, and
# every register within 2.4 to 3.0 ns, while placement estimates of the tree were 0.3 to 0.8 ns off the
# routed figure. So the routed layout is extracted as sign-off extracts it. Branches that arrive early get
# a delay cell at their buffer's input, and then the mean is set by delay cells between the core_clk pin
# and its two muxes, above every gate, and by the size of the root buffer. scan_clk enters the muxes on
# their other leg, so shift is not moved.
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

global_route -start_incremental
set changed {}

# BRANCHES
# A register earlier than the target less 0.22 ns is delayed by a buf_16 (about 0.1 ns) at the highest
# buffer above it whose registers arrive 0.15 ns before the target on average and all stay 0.25 ns under
# it with the delay. The update engine's datapath branch had arrived 0.33 ns before the core mean.
set early_limit [expr {$target - 0.22}]
set late_limit [expr {$target + 0.25}]

proc ::trim_chains {} {
  set chains {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $chain] < 60} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate ; break }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set input ""
      foreach name {A CLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { set input $term ; break }
      }
      if {$input eq ""} break
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend chain $inst }
      set net [$input getNet]
    }
    dict set chains [get_full_name $pin] [list [get_property $pin arrival_max_rise] [lreverse $chain]]
  }
  return $chains
}

proc ::trim_branch_delay {buffer index} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_branch_$index]
  set out [odb::dbNet_create $block clock_branch_net_$index]
  $net setSigType CLOCK
  $out setSigType CLOCK
  $input disconnect
  $input connect $out
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  lassign [$buffer getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [list $net $out]
}

set branch_cells 0
for {set round 0} {$round < 3} {incr round} {
  set chains [::trim_chains]
  set lowest {}
  set highest {}
  set total {}
  set count {}
  dict for {pin entry} $chains {
    lassign $entry arrival chain
    foreach buffer $chain {
      set name [$buffer getName]
      if {![dict exists $lowest $name] || $arrival < [dict get $lowest $name]} { dict set lowest $name $arrival }
      if {![dict exists $highest $name] || $arrival > [dict get $highest $name]} { dict set highest $name $arrival }
      dict incr count $name
      if {[dict exists $total $name]} { set arrival_sum [expr {[dict get $total $name] + $arrival}] } else { set arrival_sum $arrival }
      dict set total $name $arrival_sum
    }
  }
  set chosen {}
  dict for {pin entry} $chains {
    lassign $entry arrival chain
    if {$arrival >= $early_limit} continue
    foreach buffer $chain {
      set name [$buffer getName]
      set average [expr {[dict get $total $name] / [dict get $count $name]}]
      if {$average <= $target - 0.15 && [dict get $highest $name] + 0.1 <= $late_limit} {
        dict set chosen [$buffer getName] $buffer
        break
      }
    }
  }
  if {[dict size $chosen] == 0} break
  dict for {name buffer} $chosen {
    lappend changed {*}[::trim_branch_delay $buffer $branch_cells]
    puts [format "clock_trim: clock_branch_%d above %s (registers %.3f to %.3f ns)" $branch_cells $name \
      [dict get $lowest $name] [dict get $highest $name]]
    incr branch_cells
  }
}
set mean [::trim_mean]
puts [format "clock_trim: %d branch delay cells, mean %.3f ns" $branch_cells $mean]

# PADS
# Delay cells between the core_clk pin and its muxes move every register by about 0.1 ns, so they are the
# coarse step and go in only while the mean stays under the aim. The new nets have no parasitics until
# they are routed, so each step reads a little early: the routed mean came out 0.015 ns above the trim's
# figure (2.753 against 2.738 ns), and the steps aim that much under the target.
set aim [expr {$target - 0.015}]
set port_bterm [$block findBTerm core_clk]
set port_net [$port_bterm getNet]
set box [[lindex [$port_bterm getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [[$block getCoreArea] yMin]
set pads {}
lappend changed $port_net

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

while {[llength $pads] < 20} {
  set name clock_pad_[llength $pads]
  set best ""
  set best_mean $mean
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} {
    set cell [::trim_insert $master $name $port_net $x $y]
    set trial [::trim_mean]
    ::trim_remove $cell
    if {$trial <= $aim + 0.005 && $trial > $best_mean} {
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

# FINE STEP
# The rest of the way to the aim is made with branch delays, each on a branch that arrives 0.05 ns or more
# before the mean and stays under the late limit. A branch of n registers moves the mean by about
# 0.1 * n / N, and the branch nearest the remaining step is taken.
set sinks [llength [all_registers -clock_pins -clock core_clk]]
for {set step 0} {$step < 12 && $mean < $aim - 0.005} {incr step} {
  set chains [::trim_chains]
  set buffers {}
  set highest {}
  set total {}
  set count {}
  dict for {pin entry} $chains {
    lassign $entry arrival chain
    foreach buffer $chain {
      set name [$buffer getName]
      if {![dict exists $highest $name] || $arrival > [dict get $highest $name]} { dict set highest $name $arrival }
      dict incr count $name
      if {[dict exists $total $name]} { set arrival_sum [expr {[dict get $total $name] + $arrival}] } else { set arrival_sum $arrival }
      dict set total $name $arrival_sum
      dict set buffers $name $buffer
    }
  }
  set needed [expr {$aim - $mean}]
  set best ""
  set best_error ""
  dict for {name n} $count {
    set average [expr {[dict get $total $name] / $n}]
    if {$average > $mean - 0.05 || [dict get $highest $name] + 0.1 > $late_limit} continue
    set error [expr {abs(0.1 * $n / $sinks - $needed)}]
    if {0.1 * $n / $sinks > $needed + 0.005} continue
    if {$best eq "" || $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  if {$best eq ""} break
  lappend changed {*}[::trim_branch_delay [dict get $buffers $best] $branch_cells]
  incr branch_cells
  set mean [::trim_mean]
  puts [format "clock_trim: clock_branch_%d above %s (%d registers), mean %.3f ns" [expr {$branch_cells - 1}] \
    $best [dict get $count $best] $mean]
}

# RESULT
set lowest ""
set highest ""
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$lowest eq "" || $arrival < $lowest} { set lowest $arrival }
  if {$highest eq "" || $arrival > $highest} { set highest $arrival }
}
puts [format "clock_trim: core_clk %.3f to %.3f ns, mean %.3f ns, before routing the trim" $lowest $highest $mean]

# ROUTING
if {[llength $pads] + $branch_cells > 0} {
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

# ROUTED RESULT
# The trimmed layout is extracted again and measured, for the log.
if {[llength $pads] + $branch_cells > 0} {
  ::trim_extract $work
  set lowest ""
  set highest ""
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$lowest eq "" || $arrival < $lowest} { set lowest $arrival }
    if {$highest eq "" || $arrival > $highest} { set highest $arrival }
  }
  puts [format "clock_trim: routed core_clk %.3f to %.3f ns, mean %.3f ns" $lowest $highest [::trim_mean]]
}
