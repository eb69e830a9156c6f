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

# CLOCK FANOUT
# On release 1.2's placement the tree builder gave eight buffers of the core register tree sixteen loads,
# twice the Liberty's fanout limit, with buf_16 and with buf_8 alike. In the mend round each such buffer gets a twin on its input net, placed among
# the half of its loads east of their median, which move to the twin.
proc ::eco_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [lsort -unique $::held_cells] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set placed {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm $x $y]
    }
    if {[llength $placed] <= $limit} continue
    set moved [lrange [lsort -integer -index 1 $placed] [expr {[llength $placed] / 2}] end]
    set input [[$inst findITerm A] getNet]
    set twin [odb::dbInst_create $block $master eco_clock_twin_$split]
    set twin_net [odb::dbNet_create $block eco_clock_twin_net_$split]
    $twin_net setSigType CLOCK
    foreach held [list $input $net] { $held setDoNotTouch 0 }
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      lassign $entry iterm x y
      set load [$iterm getInst]
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $twin_net
      $load setDoNotTouch $load_held
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    foreach held [list $input $net $twin_net] { $held setDoNotTouch 1 }
    $twin setDoNotTouch 1
    lappend ::held_nets $twin_net
    lappend ::held_cells $twin
    puts "eco: [$inst getName] had [llength $placed] loads, [llength $moved] moved to eco_clock_twin_$split"
    incr split
  }
  global_connect
  return $split
}

# FUNCTIONAL GUARD
# The shift round sees only the shift constraints, so its hold repair would put delay anywhere on a path
# that func needs. The nets of the pins that flow/func_guard.tcl found on func's critical paths are held;
# a name that no longer matches the database stops the round.
proc ::eco_guard {path} {
  set block [ord::get_db_block]
  set guard_file [open $path]
  set guarded {}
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
    lappend guarded $net
  }
  close $guard_file
  puts "eco: [llength $guarded] nets on func's critical paths held (from $path)"
  return $guarded
}

::eco_snapshot

# ELECTRICAL TOUCH-UP
# repair_design reads its own estimates for the nets it works on (EST-0027) and left slew and capacitance
# misses that the extracted wires show (an SRAM output at 79 fF against 64, an SRAM input at 0.61 ns
# against 0.595). Here each pin that the timer reports from the loaded parasitics is mended directly: an
# SRAM output gets a buf_4 beside it, and a standard cell that drives a miss is made at least twice as
# strong (four times for slew), or, where it is the largest, a buf_4 goes in beside the pin it drives.
proc ::eco_stronger {inst factor} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $name -> base size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger < $size * $factor} continue
    set master [[ord::get_db] findMaster ${base}_$bigger]
    if {$master ne "NULL"} { return $master }
  }
  return ""
}

proc ::eco_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# REPEATERS ON A PORT'S NET
# The wire itself limits the slew of a net that spans the strip: with a buf_16 at the test_mode pin its far
# pins still read 2.57 ns against 2.51 on one layout. So the loads are cut into stretches of
# ECO_PORT_STRETCH um along the strip, counted from the port buffer, and each stretch past the first gets
# a buf_8 at its near end, fed by the next stretch's repeater or the port buffer, farthest first.
set ::eco_port_stretch 1000.0
proc ::eco_port_repeaters {port_buffer} {
  set block [ord::get_db_block]
  set net [[$port_buffer findITerm X] getNet]
  lassign [$port_buffer getLocation] x0 y0
  set x0 [ord::dbu_to_microns $x0]
  set y0 [ord::dbu_to_microns $y0]
  set stretches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [::eco_pin_location $iterm] x y
    set index [expr {int(abs($x - $x0) / $::eco_port_stretch)}]
    dict lappend stretches $index [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $y]
  }
  if {[dict size $stretches] == 0} return
  set last [tcl::mathfunc::max {*}[dict keys $stretches]]
  set direction [expr {[lindex [::eco_pin_location [lindex [$net getITerms] 0]] 0] >= $x0 ? 1 : -1}]
  set feed ""
  for {set index $last} {$index >= 1} {incr index -1} {
    set pins {}
    set ys {}
    if {[dict exists $stretches $index]} {
      foreach entry [dict get $stretches $index] {
        set pin [sta::find_pin [lindex $entry 0]]
        if {$pin eq "NULL" || $pin eq ""} { error "eco: the timer has no pin [lindex $entry 0]" }
        lappend pins $pin
        lappend ys [lindex $entry 1]
      }
    }
    if {$feed ne ""} { lappend pins $feed }
    if {[llength $pins] == 0} continue
    set y [expr {[llength $ys] > 0 ? [tcl::mathop::+ {*}$ys] / [llength $ys] : $y0}]
    set x [expr {$x0 + $direction * $index * $::eco_port_stretch}]
    set sta_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_port_repeater -net_name eco_port_repeater_net]
    set repeater [$block findInst [get_full_name $sta_buffer]]
    if {$repeater eq "NULL"} { error "eco: insert_buffer made no repeater on [$net getName]" }
    set ::eco_port_buffered([[[$repeater findITerm X] getNet] getId]) 1
    puts [format "eco: %s at x %.0f um drives %d pins" [$repeater getName] $x [llength $pins]]
    set feed [sta::find_pin [get_full_name $sta_buffer]/A]
    if {$feed eq "NULL" || $feed eq ""} { error "eco: the timer has no pin [get_full_name $sta_buffer]/A" }
  }
}

# A pin counts as a miss when its slack is under ECO_ELECTRICAL_MARGIN of its limit. On the final layout of
# d514f49 a dozen SRAM outputs and APB bank register outputs stood within 2% of their capacitance limits
# after the last mending, and two went over with the last rounds' routing and diodes (answer[48] 0.32 pF
# against 0.30, tx_const A_DOUT[63] 0.07 pF against 0.064).
set ::eco_electrical_margin 0.10
proc ::eco_electrical {report} {
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set misses {}
  set kind ""
  set near 0
  foreach line $lines {
    if {[regexp {^\s*$|^-+$|^Pin\s+Limit} $line]} continue
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slack status] && $kind ne ""} {
      if {$slack < $::eco_electrical_margin * $limit} {
        dict set misses $pin $kind
        if {$status eq "MET"} { incr near }
      }
      continue
    }
    error "eco: unparsed line in $report: $line"
  }
  puts "eco: [dict size $misses] slew and capacitance pins under [expr {round($::eco_electrical_margin * 100)}]% of their limits, $near of them met"
  set block [ord::get_db_block]
  set count 0
  set changed {}
  dict for {pin kind} $misses {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} { error "eco: $pin is no instance pin" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    # The other misses on a net that a port buffer now drives are left to that buffer.
    if {[info exists ::eco_port_buffered([$net getId])]} continue
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      puts "eco: $kind miss at $pin left alone, on a held clock net"
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
      if {$driver eq ""} {
        # A net driven straight from an input port gets a buf_16 beside the port, once, which drives its
        # whole wire in place of the port's modelled driver (a buf_4 in the SDC). test_mode crosses the
        # strip from its west pin to the clock muxes at the middle and east (0.82 pF of wire with its
        # antenna diodes), and its far pins read a 2.80 ns slew against 2.51 on one layout.
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
          error "eco: $kind miss at $pin on net [$net getName], which has no driver and is not an input port's"
        }
        set ::eco_port_buffered([$net getId]) 1
        set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        puts "eco: $kind miss at $pin: buf_16 after port [[lindex $bterms 0] getName]"
        # insert_buffer makes the names unique with a suffix, so the cell is found by what it returns.
        set sta_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -location $location \
          -buffer_name eco_port_$count -net_name eco_port_net_$count]
        set port_buffer [$block findInst [get_full_name $sta_buffer]]
        if {$port_buffer eq "NULL"} { error "eco: insert_buffer made no cell for port [[lindex $bterms 0] getName]" }
        foreach term {A X} {
          set port_net [[$port_buffer findITerm $term] getNet]
          if {$port_net eq "NULL"} { error "eco: [$port_buffer getName] has no net on $term" }
          set ::eco_port_buffered([$port_net getId]) 1
          puts "eco: [$port_buffer getName] $term on [$port_net getName], [llength [$port_net getITerms]] cell pins"
        }
        ::eco_port_repeaters $port_buffer
        incr count
        continue
      }
    }
    set driver_inst [$driver getInst]
    set factor [expr {$kind eq "slew" ? 4 : 2}]
    set stronger [expr {[[$driver_inst getMaster] isBlock] ? "" : [::eco_stronger $driver_inst $factor]}]
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} { error "eco: the timer has no pin $pin" }
    if {$stronger ne ""} {
      puts "eco: $kind miss at $pin: [$driver_inst getName] [[$driver_inst getMaster] getName] to [$stronger getName]"
      $driver_inst swapMaster $stronger
      foreach term [$driver_inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term getNet] ne ""} { lappend changed [$term getNet] }
      }
    } elseif {[$driver isOutputSignal] && $driver eq $iterm} {
      puts "eco: $kind miss at $pin: buf_4 after it"
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_pin] \
        -location [::eco_pin_location $iterm] -buffer_name eco_electrical_$count -net_name eco_electrical_net_$count
    } else {
      puts "eco: $kind miss at $pin: buf_4 before it"
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sta_pin \
        -location [::eco_pin_location $iterm] -buffer_name eco_electrical_$count -net_name eco_electrical_net_$count
    }
    incr count
  }
  puts "eco: $count slew and capacitance misses mended of [dict size $misses]"
  return $changed
}

# CLOCK WINDOW
# Every core_clk register and SRAM clock pin must arrive within 2.4 to 3.0 ns at the slow corner. On layout
# run 26_attempt_1_6 the routed tree reached echo_tap's A_CLK at 3.003 ns, behind five of the tree builder's
# delay buffers in series, and put a lane's and the synthesizer's registers within 0.03 ns of 3.0: the
# trim's second pass had read the tree at 2.928 ns at most before routing it, and 3.000 after. So the
# electrical round, whose layout the mend round's hold repair reads extracted, takes out, for the latest
# clock pin while it is later than 2.97 ns, the lowest of the tree builder's delay buffers above it
# whose input net has at most four loads (the trim's rule, flow/clock_trim_body.tcl), where every clock pin
# below that buffer stays over 2.45 ns without its 0.1 ns. Its loads move to its input net.
proc ::eco_clock_chains {} {
  set chains {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "eco: no arrival at [get_full_name $pin]" }
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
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
    dict set chains [get_full_name $pin] [list $arrival $chain]
  }
  return $chains
}

proc ::eco_clock_window {late floor} {
  set removed 0
  for {set step 0} {$step < 12} {incr step} {
    set chains [::eco_clock_chains]
    set latest ""
    set lowest {}
    dict for {pin entry} $chains {
      lassign $entry arrival chain
      if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $chain $pin] }
      foreach buffer $chain {
        if {![dict exists $lowest $buffer] || $arrival < [dict get $lowest $buffer]} { dict set lowest $buffer $arrival }
      }
    }
    lassign $latest arrival chain pin
    if {$arrival <= $late} break
    set best ""
    foreach buffer $chain {
      set name [$buffer getName]
      if {![string match delaybuf_* $name] || [string match delaybuf_free_* $name]} continue
      set input [[$buffer findITerm A] getNet]
      set loads 0
      foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads > 4 || [dict get $lowest $buffer] - 0.1 < $floor} continue
      set best $buffer
      break
    }
    if {$best eq ""} {
      puts [format "eco: clock pin %s at %.4f ns has no delay buffer to take out" $pin $arrival]
      break
    }
    set name [$best getName]
    set input [[$best findITerm A] getNet]
    set output [[$best findITerm X] getNet]
    set moved 0
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    $best setDoNotTouch 0
    [$best findITerm A] disconnect
    [$best findITerm X] disconnect
    foreach iterm [$output getITerms] {
      set cell [$iterm getInst]
      set held [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $cell setDoNotTouch $held
      incr moved
    }
    $input setDoNotTouch 1
    set ::held_cells [lsearch -all -inline -not -exact $::held_cells $best]
    set ::held_nets [lsearch -all -inline -not -exact $::held_nets $output]
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output
    incr removed
    puts [format "eco: clock pin %s at %.4f ns: %s taken out, its %d loads on %s" $pin $arrival $name $moved [$input getName]]
  }
  return $removed
}

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 150 ps of slew at the typical corner. On layout run 29_b the tree
# builder hung u_afe_bridge.u_rx_fifo.read_copy[0] straight on an afe_clk trunk net that spans 1.35 mm, and its
# clock pin read 214 ps typical and 346 ps slow, where the next worst read 125 and 188. So the clock round
# gives each register or macro clock pin whose slow-corner slew is over the limit a buf_8 of its own,
# placed on the pin's cell and fed from the pin's net.
proc ::eco_clock_pin_slew {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "eco: no slew at [get_full_name $pin]" }
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set cell [$iterm getInst]
    set name clkbuf_pin_$added
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    lassign [$cell getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set held [$cell isDoNotTouch]
    $net setDoNotTouch 0
    $cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $cell setDoNotTouch $held
    $net setDoNotTouch 1
    $output setDoNotTouch 1
    $buffer setDoNotTouch 1
    lappend ::held_nets $output
    lappend ::held_cells $buffer
    incr added
    puts [format "eco: clock pin %s at %.4f ns slew: %s on %s" [get_full_name $pin] $slew $name [$net getName]]
  }
  return $added
}

# SCAN CLOCK LEGS
# The tree builder can clone a domain's clock mux, and post_cts.tcl pads the scan_clk leg afterwards ahead
# of the original's A1 only. On layout run 32 the four AFE registers under clone_1_u_run_control.u_afe_mux.u_cell
# came 0.9 ns before the rest of the domain in shift, and sign-off's port skew read 1.43 ns against 1.2.
# Each clone gets as many delay cells of its own, beside it, since the original's padded net cannot
# reach it (moving its A1 there put 434 fF on the delay cell).
proc ::eco_scan_legs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set added 0
  foreach domain {core afe apb} {
    set original [$block findInst u_run_control.u_${domain}_mux.u_cell]
    if {$original eq "NULL"} { error "eco: no clock mux for $domain" }
    set leg [[$original findITerm A1] getNet]
    set count 0
    while {1} {
      set driver ""
      foreach iterm [$leg getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match "scan_leg_${domain}_*" [$driver getName]]} break
      incr count
      set leg [[$driver findITerm A] getNet]
    }
    foreach inst [$block getInsts] {
      if {![string match "clone_*_u_run_control.u_${domain}_mux.u_cell" [$inst getName]]} continue
      set iterm [$inst findITerm A1]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getId] != [$leg getId]} continue
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      set head $net
      set made {}
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name scan_leg_${domain}_clone_$added
        set cell [odb::dbInst_create $block $master $name]
        [$cell findITerm A] connect $head
        set head [odb::dbNet_create $block ${name}_net]
        [$cell findITerm X] connect $head
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend ::held_nets $head
        lappend ::held_cells $cell
        lappend made $cell $head
        incr added
      }
      $iterm connect $head
      foreach {cell head} $made {
        $cell setDoNotTouch 1
        $head setDoNotTouch 1
      }
      $inst setDoNotTouch $held
      $net setDoNotTouch 1
      puts "eco: [$inst getName] A1 behind $count delay cells of its own, from [$net getName]"
    }
  }
  return $added
}

# HOLD AT INPUT PORTS
# repair_timing -hold re-estimates the wire of an input port that it looks at, and then reads the port's
# path as fixed: on layout run 26_attempt_1_5 it took scan_in[13] from 0.065 to 0.113 ns in its own view,
# reported u_update_engine.error_rounded[22]'s SCD as met at +0.054 ns, and left it unchanged, and sign-off
# read -0.0103 ns at the fast corner. So every endpoint that an input port's path reaches with less than
# the margin of hold slack in the loaded parasitics, at either corner, gets a delay cell in front of it
# before the repair, and is named in the log.
proc ::eco_port_hold {margin} {
  set block [ord::get_db_block]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} continue
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {![regexp {^(.+)/([^/]+)$} $end_name -> inst_name term_name]} {
      puts "eco: port hold miss at $end_name left alone, no instance pin"
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance for $end_name" }
    set iterm [$inst findITerm $term_name]
    if {[[$iterm getNet] isDoNotTouch]} {
      puts [format "eco: port hold miss at %s (%.4f ns from %s) left alone, on a held net" $end_name \
        [get_property $path slack] [get_full_name $start]]
      continue
    }
    puts [format "eco: port hold miss at %s, %.4f ns from %s: dlygate4sd3_1 before it" $end_name \
      [get_property $path slack] [get_full_name $start]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $end -location [::eco_pin_location $iterm] \
      -buffer_name eco_port_hold_$count -net_name eco_port_hold_net_$count
    incr count
  }
  return $count
}

# REPAIR
remove_fillers
source flow/fastroute.tcl
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} elseif {$mode eq "shift"} {
  lappend held_nets {*}[::eco_guard $::env(ECO_GUARD)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
} elseif {$mode eq "touchup"} {
  # The last timing round reads the shift round's layout as sign-off extracts it. Setup repair here keeps
  # every buffer, since shift hold buffers are not seen in func.
  set resized_nets [::eco_electrical $::env(ECO_DIR)/eco_electrical_touchup.rpt]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
} elseif {$mode eq "mend"} {
  # The rounds before left a few misses that their own repair does not see: clock fanout, and hold at an
  # SRAM input at the slow corner after the touch-up's setup repair. The electrical round's own placement
  # and routing leave capacitance misses too: on layout run 26_attempt_1_4 it moved two antenna diodes on
  # u_apb_bank.core_answer[62], a 1.1 mm net, whose new route took it from 0.239 to 0.324 pF (limit 0.3),
  # so the misses of the electrical round's layout are mended here once more.
  set ::held_nets $held_nets
  set ::held_cells $held_cells
  puts "eco: [::eco_split_clock_fanout 8] clock buffers split"
  set held_nets $::held_nets
  set held_cells $::held_cells
  set resized_nets [::eco_electrical $::env(ECO_DIR)/eco_electrical_mend.rpt]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} elseif {$mode eq "shift_mend"} {
  # The rounds after the shift round resize and reroute cells on scan paths with only func loaded: on layout
  # run 26_attempt_1_4 shift hold ended at -0.0103 ns fast (scan_in[13] to u_update_engine.error_rounded[22]
  # SCD). So shift hold is repaired once more on the mend round's layout, with the nets of func's
  # critical paths on that layout held, and the slew and capacitance misses that the mend round's
  # routing left are mended.
  set resized_nets [::eco_electrical $::env(ECO_DIR)/eco_electrical_shift_mend.rpt]
  lappend held_nets {*}[::eco_guard $::env(ECO_GUARD)]
  puts "eco: [::eco_port_hold $::env(ECO_HOLD_MARGIN)] delay cells at input ports' hold endpoints"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
} elseif {$mode eq "electrical"} {
  # The touch-up round's own repair and routing, and the antenna round's diodes and routing, left new
  # slew and capacitance misses behind them (three pins on each of two layouts), so the misses of the
  # layout after the antenna round are mended once more, with no timing repair.
  puts "eco: [::eco_clock_window 2.97 2.45] delay buffers of the core_clk tree taken out"
  set resized_nets [::eco_electrical $::env(ECO_DIR)/eco_electrical_last.rpt]
} elseif {$mode eq "clock"} {
  set ::held_nets $held_nets
  set ::held_cells $held_cells
  puts "eco: [::eco_clock_pin_slew $::env(ECO_CLOCK_SLEW)] clock pins given a buffer"
  puts "eco: [::eco_scan_legs] delay cells on the scan_clk legs of clock mux clones"
  set held_nets $::held_nets
  set held_cells $::held_cells
} else {
  error "eco: unknown ECO_MODE $mode"
}
# MACRO DIODES
# A round's buffers can split an SRAM net from the diode beside its pin, so each SRAM input and each gate
# that an SRAM drives gets a diode beside it again where it has none (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
::shiso_macro_diodes $mode
source flow/fences.tcl
::shiso_fence_update
detailed_placement
check_placement -verbose
puts "eco: $mode repair took the wires off [::eco_unwire_changed] nets"
# A stronger cell has its pins elsewhere, so its nets are routed again even where it did not move.
if {$mode in {touchup electrical mend shift_mend}} {
  foreach net [lsort -unique $resized_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
}

# PIN EXTENSIONS
# The flow's router ends a wire at a port or an SRAM pin with an extended point after a short jog, and
# read back from the database the router takes the jog's corner out and refuses the diagonal that is
# left (DRT-1010). Every such wire is taken off and its net touched, so that the incremental route takes
# it again. A held clock net is only routed again, never buffered. The refused wires were seen on a layout
# whose patches an extraction in the route stage had dropped, and that was probably their cause.
# The electrical, mend, shift mend and clock rounds leave these wires alone: taking them off reroutes about 1,700 SRAM and port
# nets, and on one layout that rerouting alone took tx_const A_DOUT[63] from 0.0545 to 0.0674 pF (limit
# 0.064) after the round had mended what it saw. The antenna round routes with these wires in place.
set dec [odb::dbWireDecoder]
set extended 0
foreach net [expr {$mode in {electrical mend shift_mend clock} ? {} : [$block getNets]}] {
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

if {$mode ne "func"} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
}
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
write_db $::env(ECO_OUT)
