# CORE CLOCK LATENCY TRIM
# The core registers' mean arrival must land within 0.05 ns of CORE_CLOCK_LATENCY at the slow corner, and
# every register within 2.4 to 3.0 ns, while placement estimates of the tree were 0.3 to 0.8 ns off the
# routed figure. So the routed layout is extracted as sign-off extracts it. Branches that arrive early get
# a delay cell at their buffer's input, late ones lose one of the tree builder's delay buffers, and the
# mean is set by pads between the core_clk pin and its two muxes, above every gate, and by further branch
# moves. scan_clk enters the muxes on their other leg, so shift is not moved.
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
puts [format "clock_trim: pass %d, core_clk mean %.3f ns on the routed layout, target %.3f ns" $::env(TRIM_PASS) $mean $target]
global_route -start_incremental
set changed {}
array unset ::trim_destroyed

# PORT BUFFER
# Sign-off wants a buffer between every input port and its logic, so the core_clk pin always drives one
# pad, and the muxes hang on it. The pads that follow set the mean.
set port_bterm [$block findBTerm core_clk]
set port_net [$port_bterm getNet]
set box [[lindex [$port_bterm getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [[$block getCoreArea] yMin]
set pads {}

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
  set ::trim_destroyed($output) 1
  odb::dbNet_destroy $output
}

# A second pass finds the pads of the first one in place and goes on after the last of them.
while {[set cell [$block findInst clock_pad_[llength $pads]]] ne "NULL"} {
  lappend pads $cell
  set port_net [[$cell findITerm X] getNet]
}
set old_pads [llength $pads]
if {$old_pads == 0} {
  lappend changed $port_net
  set cell [::trim_insert sg13g2_buf_4 clock_pad_0 $port_net $x $y]
  lappend pads $cell
  set port_net [[$cell findITerm X] getNet]
  lappend changed $port_net
  set mean [::trim_mean]
  puts [format "clock_trim: clock_pad_0 sg13g2_buf_4 on the core_clk pin, mean %.3f ns" $mean]
}


# BRANCHES
# A register earlier than the target less 0.22 ns is delayed by a buf_16 (about 0.1 ns) at the highest
# buffer above it whose registers arrive 0.15 ns before the target on average and all stay 0.25 ns under
# it with the delay. The update engine's datapath branch had arrived 0.33 ns before the core mean.
set early_limit [expr {$target - 0.22}]
set late_limit [expr {$target + 0.25}]

# The steps aim 0.02 ns under the target. The new nets have no parasitics until they are routed, so each
# step reads early (the routed mean came out 0.005 to 0.04 ns above the trim's figure on four layouts).
# With delay buffers of shared nets free to go, the latest register read 2.907 ns on a trial of the
# closing tree at a 2.659 ns mean, so the 3.0 ns limit no longer binds first, and the aim was 0.04 ns
# under the target while it did.
set aim [expr {$target - 0.02}]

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
    dict set chains [get_full_name $pin] [list [get_property $pin arrival_max_rise] [lreverse $chain] $iterm]
  }
  return $chains
}

# Cells and nets of a second pass are numbered on from the first pass's.
proc ::trim_unused {prefix index} {
  set block [ord::get_db_block]
  while {[$block findInst $prefix$index] ne "NULL" || [$block findNet ${prefix}net_$index] ne "NULL"} { incr index }
  return $index
}
proc ::trim_branch_delay {buffer index} {
  set block [ord::get_db_block]
  set index [::trim_unused clock_branch_ $index]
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
  set ::trim_last_branch clock_branch_$index
  return [list $net $out]
}

# LATE BRANCHES
# A register later than the late limit, and then the mean while it is over the aim, are brought forward by
# taking out one of the tree builder's delay buffers (about 0.1 ns) above branches later than the mean.
# A delay buffer of the tree builder goes whose input net has at most four loads; its own loads then hang
# on that net. The tree builder hangs its delay buffers beside leaf buffers: on one layout the latest
# registers (a lane's gated branch at 3.03 ns) sat below six delay buffers, none of them the sole load of
# its net, so a rule that took only sole loads found nothing to take. The free-running branch's delay
# buffers stay, since they set its shift arrival. A buffer goes only where every register below it stays
# over the early limit (0.05 ns less for a register over the late limit). This runs before and after the
# early branches are delayed.
proc ::trim_series {buffer} {
  set loads 0
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set name [$buffer getName]
  return [expr {$loads <= 4 && [string match delaybuf_* $name] && ![string match delaybuf_free_* $name]}]
}

# A tree buffer above the latest registers may also feed early registers that would fall under the
# early limit without it: a leaf cluster held a lane's gated branch (arriving at 2.98 ns behind its gate
# and sub-tree) beside plain registers at 2.46 ns. Such early registers are split off their leaf net onto
# a buf_16 of their own (about 0.1 ns), so that they keep their arrival while the buffer above goes. It is
# done only where every one of them is a register on a net below the buffer that keeps other loads, and
# stays under the late limit with the split.
set ::trim_split_count 0
proc ::trim_split_plan {chains buffer floor late_limit} {
  set plan {}
  set name [$buffer getName]
  dict for {pin entry} $chains {
    lassign $entry arrival chain iterm
    if {[lsearch -exact $chain $buffer] < 0} continue
    if {$arrival - 0.1 >= $floor} continue
    if {$arrival + 0.12 > $late_limit} { return {} }
    dict lappend plan [$iterm getNet] $iterm
    if {[dict size $plan] > 8} { return {} }
  }
  if {[dict size $plan] == 0 || [dict size $plan] > 8} { return {} }
  dict for {net iterms} $plan {
    set others 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $iterms $load] < 0} { incr others }
    }
    if {$others == 0} { return {} }
  }
  return $plan
}

proc ::trim_split {net iterms} {
  set block [ord::get_db_block]
  set index [::trim_unused clock_split_ $::trim_split_count]
  set ::trim_split_count [expr {$index + 1}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_split_$index]
  set out [odb::dbNet_create $block clock_split_net_$index]
  $out setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    $iterm disconnect
    $iterm connect $out
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $cell setPlacementStatus PLACED
  return [list $net $out]
}

proc ::trim_late {early_limit late_limit aim} {
  set nets {}
  set sinks [llength [all_registers -clock_pins -clock core_clk]]
  set mean [::trim_mean]
  for {set step 0} {$step < 16} {incr step} {
    set chains [::trim_chains]
    set lowest {}
    set total {}
    set count {}
    set buffers {}
    set latest ""
    dict for {pin entry} $chains {
      lassign $entry arrival chain
      if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $chain] }
      foreach buffer $chain {
        set name [$buffer getName]
        if {![dict exists $lowest $name] || $arrival < [dict get $lowest $name]} { dict set lowest $name $arrival }
        dict incr count $name
        if {[dict exists $total $name]} { set arrival_sum [expr {[dict get $total $name] + $arrival}] } else { set arrival_sum $arrival }
        dict set total $name $arrival_sum
        dict set buffers $name $buffer
      }
    }
    set best ""
    set splits {}
    if {[lindex $latest 0] > $late_limit} {
      foreach buffer [lindex $latest 1] {
        if {![::trim_series $buffer]} continue
        if {[dict get $lowest [$buffer getName]] - 0.1 >= $early_limit - 0.05} {
          set best [$buffer getName]
          break
        }
        set splits [::trim_split_plan $chains $buffer [expr {$early_limit - 0.05}] $late_limit]
        if {[dict size $splits] > 0} {
          set best [$buffer getName]
          break
        }
      }
    }
    if {$best eq "" && $mean > $aim + 0.005} {
      set excess [expr {$mean - $aim}]
      set best_error ""
      dict for {name n} $count {
        set buffer [dict get $buffers $name]
        if {![::trim_series $buffer]} continue
        if {[dict get $total $name] / $n < $mean || [dict get $lowest $name] - 0.1 < $early_limit} continue
        if {0.1 * $n / $sinks > $excess + 0.005} continue
        set error [expr {abs(0.1 * $n / $sinks - $excess)}]
        if {$best eq "" || $error < $best_error} {
          set best $name
          set best_error $error
        }
      }
    }
    if {$best eq ""} break
    set buffer [dict get $buffers $best]
    dict for {net pins} $splits {
      lappend nets {*}[::trim_split $net $pins]
      puts [format "clock_trim: clock_split_%d on %s keeps %d early registers where %s goes" \
        [expr {$::trim_split_count - 1}] [$net getName] [llength $pins] $best]
    }
    lappend nets [[$buffer findITerm A] getNet]
    set registers [dict get $count $best]
    ::trim_remove $buffer
    set mean [::trim_mean]
    puts [format "clock_trim: %s taken out (%d registers), mean %.3f ns" $best $registers $mean]
  }
  return $nets
}

set late_nets [::trim_late $early_limit $late_limit $aim]
set removed [llength $late_nets]
lappend changed {*}$late_nets

# EARLY BRANCHES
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
    puts [format "clock_trim: %s above %s (registers %.3f to %.3f ns)" $::trim_last_branch $name \
      [dict get $lowest $name] [dict get $highest $name]]
    incr branch_cells
  }
}
set mean [::trim_mean]
puts [format "clock_trim: %d branch delay cells, mean %.3f ns" $branch_cells $mean]
set late_nets [::trim_late $early_limit $late_limit $aim]
incr removed [llength $late_nets]
lappend changed {*}$late_nets
set mean [::trim_mean]

# PADS
# Further pads between the core_clk pin and its muxes move every register by about 0.1 ns, so they are
# the coarse step and go in only while the mean stays under the aim.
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
puts "clock_trim: [llength $pads] delay cells after the core_clk pin, [expr {[llength $pads] - $old_pads}] of them new"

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
  puts [format "clock_trim: %s above %s (%d registers), mean %.3f ns" $::trim_last_branch \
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
puts [format "clock_trim: pass %d, core_clk %.3f to %.3f ns, mean %.3f ns, before routing the trim" $::env(TRIM_PASS) $lowest $highest $mean]

# ROUTING
if {[llength $pads] - $old_pads + $branch_cells + $removed > 0} {
  global_connect
  detailed_placement
  # A net listed here may have been destroyed by a later removal (the output net of a delay buffer that
  # fed a removed one); its handle is then stale and is skipped, since touching it crashed the router.
  foreach net [lsort -unique $changed] {
    if {[info exists ::trim_destroyed($net)]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
} else {
  global_route -end_incremental
}

# ROUTED RESULT
# The trimmed layout is extracted again and measured, for the log.
if {[llength $pads] - $old_pads + $branch_cells + $removed > 0} {
  ::trim_extract $work
  set lowest ""
  set highest ""
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$lowest eq "" || $arrival < $lowest} { set lowest $arrival }
    if {$highest eq "" || $arrival > $highest} { set highest $arrival }
  }
  puts [format "clock_trim: pass %d, routed core_clk %.3f to %.3f ns, mean %.3f ns" $::env(TRIM_PASS) $lowest $highest [::trim_mean]]
}
