source flow/fences.tcl

proc ::gap_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc ::gap_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc ::gap_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::gap_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc ::gap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::gap_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc ::gap_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]}]
}

# A held cell's pin moves to another net with its hold lifted for the edit alone.
proc ::gap_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# SNAPSHOT
# Nets whose pins change or whose cells move lose their wires, and the router connects them again.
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

# No cell of release 1.0 may have moved or gone.
proc ::gap_check_frozen {} {
  set block [ord::get_db_block]
  set missing 0
  set moved 0
  foreach name [array names ::before_place] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      puts "gap-cause: $name is gone"
    } elseif {[$inst getLocation] ne $::before_place($name)} {
      incr moved
      puts "gap-cause: $name moved from $::before_place($name) to [$inst getLocation]"
    }
  }
  if {$missing + $moved > 0} { error "gap-cause: $missing cells of release 1.0 removed and $moved moved" }
  puts "gap-cause: every cell of release 1.0 in its place ([array size ::before_place] cells)"
}

# MODULE
proc ::gap_read_module {path} {
  package require json
  set file [open $path]
  set text [read $file]
  close $file
  set ::gap_module [dict get [json::json2dict $text] modules gap_cause]
  puts "gap-cause: module gap_cause with [dict size [dict get $::gap_module cells]] cells from $path"
}

# The name of each bit of a port, by the port's declared range.
proc ::gap_port_bits {name port} {
  set bits [dict get $port bits]
  if {[llength $bits] == 1 && ![dict exists $port offset]} { return [list $name [lindex $bits 0]] }
  set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
  set result {}
  set index 0
  foreach bit $bits {
    lappend result "$name\[[expr {$offset + $index}]\]" $bit
    incr index
  }
  return $result
}

# TAPS
proc ::gap_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "gap-cause: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "gap-cause: port $name has no net" }
  set loads [::gap_input_loads $net]
  if {[llength $loads] == 1 && [::gap_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  return $net
}

proc ::gap_register_net {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [::gap_is_flop $inst]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "gap-cause: [llength $found] registers match $pattern" }
  set flop [lindex $found 0]
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} { error "gap-cause: [$flop getName] drives no net" }
  # A register that resets to 1 is built as a flip-flop that resets to 0 and holds the inverted value, so
  # its signal is the output of the inverter behind it. Tapping its Q (gap_active) inverted OVERFLOW and
  # FRAMING on layout run 5, which sign-off's equivalence check and the netlist workload found.
  if {[regexp {\$_S?DFFE?_[PN][PN]1} [$flop getName]]} {
    set inverted ""
    foreach iterm [::gap_input_loads $net] {
      if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} { set inverted [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$inverted eq ""} { error "gap-cause: [$flop getName] holds its value inverted and no inverter follows it" }
    puts "gap-cause: [$flop getName] holds its value inverted, tapped after [[[::gap_driver $inverted] getInst] getName]"
    set net $inverted
  }
  return $net
}

# TREES
# A tree is followed from the outputs of its root cells through buffers only. Every net of it with room
# under the fanout limit of 8 is a place to hang a new pin. A leaf net (one that already reaches such
# pins of registers, so that a new register gets the clock arrival of its neighbours) ranks first, then
# the others by their depth below the roots.
proc ::gap_tree {roots pin} {
  set work {}
  foreach root $roots {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend work [list [$iterm getNet] 0] }
    }
  }
  set places {}
  array set seen {}
  set sinks 0
  while {[llength $work] > 0} {
    lassign [lindex $work 0] net depth
    set work [lrange $work 1 end]
    if {[info exists seen([$net getId])]} continue
    set seen([$net getId]) 1
    set loads [::gap_input_loads $net]
    set here 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin && [::gap_is_flop $inst]} { incr here }
      if {[::gap_is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend work [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      }
    }
    incr sinks $here
    set room [expr {8 - [llength $loads]}]
    if {$room > 0} {
      set driver [::gap_driver $net]
      lappend places [list $net $room {*}[::gap_center [[$driver getInst] getBBox]] [expr {$here > 0 ? 1000 : $depth}]]
    }
  }
  puts "gap-cause: [llength $places] nets with room below [llength $roots] roots, $sinks $pin pins"
  return $places
}

proc ::gap_roots {pattern} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![::gap_is_flop $inst]} { lappend roots $inst }
  }
  if {[llength $roots] == 0} { error "gap-cause: no cell matches $pattern" }
  return $roots
}

proc ::gap_clock_leaves {pattern} {
  return [::gap_tree [::gap_roots $pattern] CLK]
}

# A synchronized reset is taken from the reset pin of a register of the same domain, or from a buffer
# further up its tree where that pin's net is full.
proc ::gap_reset_net {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [::gap_is_flop $inst]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "gap-cause: [llength $found] registers match $pattern" }
  set net [[[lindex $found 0] findITerm RESET_B] getNet]
  while {[llength [::gap_input_loads $net]] >= 8} {
    set driver [::gap_driver $net]
    if {$driver eq "" || ![::gap_is_buffer [$driver getInst]]} { error "gap-cause: the reset of $pattern has no room" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc ::gap_scan_enable_leaves {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set roots {}
  foreach iterm [::gap_input_loads $net] {
    if {[::gap_is_buffer [$iterm getInst]]} { lappend roots [$iterm getInst] }
  }
  return [::gap_tree $roots SCE]
}

# INSERTION
# Registers become the scan flip-flops that the layout uses.
set ::gap_scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

proc ::gap_insert {taps cuts trees} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ports [dict get $::gap_module ports]
  set bit_net [dict create]
  set ::gap_hang {}
  set ::gap_new {}

  # Port bits: taps, cuts and trees.
  set outputs {}
  dict for {name port} $ports {
    foreach {bit_name bit} [::gap_port_bits $name $port] {
      if {[dict exists $taps $bit_name]} {
        dict set bit_net $bit [dict get $taps $bit_name]
      } elseif {[dict exists $trees $name]} {
        dict set bit_net $bit [list tree $name]
      } elseif {[dict exists $cuts $bit_name]} {
        lassign [dict get $cuts $bit_name] output_name port_name
        set buffer [::gap_port_buffer $port_name]
        set bank_net [[$buffer findITerm A] getNet]
        dict set bit_net $bit $bank_net
        dict set outputs $output_name $buffer
      } elseif {[dict get $port direction] eq "output"} {
        if {![dict exists $outputs $bit_name]} { error "gap-cause: output $bit_name is not listed before its input" }
      } else {
        error "gap-cause: input $bit_name has no tap"
      }
    }
  }
  dict for {name port} $ports {
    foreach {bit_name bit} [::gap_port_bits $name $port] {
      if {[dict get $port direction] ne "output"} continue
      if {![dict exists $outputs $bit_name]} { error "gap-cause: output $bit_name drives no port buffer" }
      set net [odb::dbNet_create $block [::gap_escape "u_gap_cause.$bit_name"]]
      dict set bit_net $bit $net
    }
  }

  # Internal nets, named after the module's own names.
  dict for {name entry} [dict get $::gap_module netnames] {
    set index 0
    set offset [expr {[dict exists $entry offset] ? [dict get $entry offset] : 0}]
    foreach bit [dict get $entry bits] {
      if {![string is integer $bit]} { error "gap-cause: net $name holds the constant $bit" }
      if {![dict exists $bit_net $bit]} {
        set net_name [expr {[llength [dict get $entry bits]] > 1 ? "$name\[[expr {$offset + $index}]\]" : $name}]
        dict set bit_net $bit [odb::dbNet_create $block [::gap_escape "u_gap_cause.$net_name"]]
      }
      incr index
    }
  }

  # Cells.
  dict for {name cell} [dict get $::gap_module cells] {
    set type [dict get $cell type]
    if {[lsearch -exact $::gap_scan_masters $type] >= 0 && [lsearch -exact $::gap_scan_masters $type] % 2 == 0} {
      set type [lindex $::gap_scan_masters [expr {[lsearch -exact $::gap_scan_masters $type] + 1}]]
    }
    set master [$db findMaster $type]
    if {$master eq "NULL"} { error "gap-cause: no master $type for $name" }
    set inst [odb::dbInst_create $block $master [::gap_escape "u_gap_cause.$name"]]
    lappend ::gap_new $inst
    dict for {pin bits} [dict get $cell connections] {
      set bit [lindex $bits 0]
      if {![dict exists $bit_net $bit]} { error "gap-cause: $name/$pin on unknown bit $bit" }
      set target [dict get $bit_net $bit]
      if {[lindex $target 0] eq "tree"} {
        lappend ::gap_hang [list $inst $pin [lindex $target 1]]
        continue
      }
      [$inst findITerm $pin] connect $target
    }
  }

  # Port buffers take the module's outputs.
  dict for {output_name buffer} $outputs {
    set net [$block findNet [::gap_escape "u_gap_cause.$output_name"]]
    ::gap_reconnect [$buffer findITerm A] $net
    puts "gap-cause: [$buffer getName]/A from [$net getName]"
  }

  # Every tap joins its net through a buffer of its own, which starts beside the net's driver. The existing
  # net, which repair may not touch, so gains one short branch and one load, and the new wire beyond the
  # buffer can be repaired.
  set master [$db findMaster sg13g2_buf_2]
  foreach name [dict keys $taps] {
    set net [dict get $taps $name]
    set loads [::gap_input_loads $net]
    set added {}
    foreach iterm $loads {
      if {[lsearch -exact $::gap_new [$iterm getInst]] >= 0} { lappend added $iterm }
    }
    set note ""
    set existing [expr {[llength $loads] - [llength $added]}]
    if {$existing >= 8} {
      # A full net: the same signal on another net of its buffer tree takes the new loads.
      set other [::gap_net_with_room $net [llength $added]]
      foreach iterm $added {
        $iterm disconnect
        $iterm connect $other
      }
      set note ", moved from full net [$net getName]"
      set net $other
      set loads [::gap_input_loads $net]
      set existing [expr {[llength $loads] - [llength $added]}]
    }
    # A port's own net takes only a buffer.
    set buffer [odb::dbInst_create $block $master [::gap_escape "u_gap_cause.tap_$name"]]
    set buffered [odb::dbNet_create $block [::gap_escape "u_gap_cause.tap_${name}_net"]]
    lappend ::gap_new $buffer
    foreach iterm $added {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set ::gap_anchor([$buffer getName]) [::gap_net_source $net]
    puts [format "gap-cause: tap %-20s on %-40s %d loads before%s" $name [$net getName] $existing $note]
  }
  puts "gap-cause: [llength $::gap_new] cells inserted, [llength $::gap_hang] pins to hang on trees"
}

# A net of the same signal, through buffers down and up from a full one, with room for all the new
# loads or else for one tap buffer.
proc ::gap_net_with_room {net need} {
  set work [list $net]
  set found ""
  array set seen {}
  while {[llength $work] > 0} {
    set here [lindex $work 0]
    set work [lrange $work 1 end]
    if {[info exists seen([$here getId])]} continue
    set seen([$here getId]) 1
    set room [expr {8 - [llength [::gap_input_loads $here]]}]
    if {$room >= $need} { return $here }
    if {$room >= 1 && $found eq ""} { set found $here }
    foreach iterm [::gap_input_loads $here] {
      set inst [$iterm getInst]
      if {[::gap_is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} { lappend work [[$inst findITerm X] getNet] }
    }
    set driver [::gap_driver $here]
    if {$driver ne "" && [::gap_is_buffer [$driver getInst]]} { lappend work [[[$driver getInst] findITerm A] getNet] }
  }
  if {$found eq ""} { error "gap-cause: no net of the signal on [$net getName] has room" }
  return $found
}

# Where a net's signal comes from: its driver, or its port.
proc ::gap_net_source {net} {
  set driver [::gap_driver $net]
  if {$driver ne ""} { return [::gap_center [[$driver getInst] getBBox]] }
  set bterm [lindex [$net getBTerms] 0]
  return [::gap_center [[lindex [$bterm getBPins] 0] getBBox]]
}

# The buffer that drives an output port.
proc ::gap_port_buffer {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "gap-cause: no port $name" }
  set driver [::gap_driver [$bterm getNet]]
  if {$driver eq "" || ![::gap_is_buffer [$driver getInst]]} { error "gap-cause: port $name has no buffer" }
  return [$driver getInst]
}

# PLACEMENT
# A register belongs to the domain of its clock, and a gate to the domain of the registers or port
# buffers that it feeds. Each new cell starts at the mean place of the pins of its own domain that it
# meets, existing pins and new cells alike, and the detailed placer then finds it a free site. Cells
# of the APB domain join the APB bank's fence.
proc ::gap_place {} {
  set block [ord::get_db_block]
  array set new {}
  foreach inst $::gap_new { set new([$inst getId]) 1 }
  array set domain {}
  foreach entry $::gap_hang {
    lassign $entry inst pin tree
    if {$tree eq "apb_clock"} { set domain([$inst getId]) apb }
    if {$tree eq "core_gclock"} { set domain([$inst getId]) core }
  }
  # Gates take the domain of what they drive, or APB where they drive a port buffer.
  for {set pass 0} {$pass < 32} {incr pass} {
    set changed 0
    foreach inst $::gap_new {
      if {[info exists domain([$inst getId])]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [::gap_input_loads [$iterm getNet]] {
          set other [$load getInst]
          if {[info exists domain([$other getId])]} {
            set domain([$inst getId]) $domain([$other getId])
          } elseif {![info exists new([$other getId])]} {
            set domain([$inst getId]) apb
          }
        }
      }
      if {[info exists domain([$inst getId])]} { incr changed }
    }
    if {$changed == 0} break
  }
  foreach inst $::gap_new {
    if {![info exists domain([$inst getId])]} { error "gap-cause: [$inst getName] belongs to no domain" }
  }

  # Existing pins of each domain's nets.
  set region [$block findRegion apb_fence]
  set group [lindex [$region getGroups] 0]
  set fence [lindex [$region getBoundaries] 0]
  array set x {}
  array set y {}
  foreach inst $::gap_new {
    set id [$inst getId]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[info exists new([$other_inst getId])]} continue
        lassign [::gap_center [$other_inst getBBox]] px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
        incr count
      }
    }
    set fixed($id) [list $sx $sy $count]
    if {[info exists ::gap_anchor([$inst getName])]} {
      lassign $::gap_anchor([$inst getName]) x($id) y($id)
    } elseif {$domain($id) eq "apb"} {
      lassign [::gap_center $fence] x($id) y($id)
    } else {
      set x($id) [expr {$count > 0 ? $sx / $count : 0}]
      set y($id) [expr {$count > 0 ? $sy / $count : 0}]
    }
  }
  # Mean of the neighbours, repeated until it settles.
  for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $::gap_new {
      set id [$inst getId]
      if {[info exists ::gap_anchor([$inst getName])]} continue
      lassign $fixed($id) sx sy count
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_id [[$other getInst] getId]
          if {$other_id == $id || ![info exists new($other_id)] || $domain($other_id) ne $domain($id)} continue
          set sx [expr {$sx + $x($other_id)}]
          set sy [expr {$sy + $y($other_id)}]
          incr count
        }
      }
      if {$count > 0} {
        set x($id) [expr {$sx / $count}]
        set y($id) [expr {$sy / $count}]
      }
    }
  }
  set counts [dict create apb 0 core 0]
  foreach inst $::gap_new {
    set id [$inst getId]
    set px [expr {round($x($id))}]
    set py [expr {round($y($id))}]
    if {$domain($id) eq "apb"} {
      set px [expr {max([$fence xMin], min([$fence xMax] - [[$inst getMaster] getWidth], $px))}]
      set py [expr {max([$fence yMin], min([$fence yMax] - [[$inst getMaster] getHeight], $py))}]
      $group addInst $inst
    }
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    set ::gap_domain([$inst getName]) $domain($id)
    dict incr counts $domain($id)
  }
  puts "gap-cause: [dict get $counts apb] cells in the APB domain (in the bank's fence), [dict get $counts core] in the core domain"
  detailed_placement
  set dbu [$block getDbUnitsPerMicron]
  foreach name {apb core} {
    set xs {}
    foreach inst $::gap_new {
      if {$::gap_domain([$inst getName]) eq $name} { lappend xs [expr {[lindex [$inst getLocation] 0] / double($dbu)}] }
    }
    if {[llength $xs] > 0} {
      puts [format "gap-cause: %s cells placed from x %.1f to %.1f um" $name [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }
}

# CLOCKS, RESETS AND SCAN ENABLE OF THE NEW REGISTERS
proc ::gap_hang_clocked {trees} {
  set enable [::gap_scan_enable_leaves]
  dict set trees scan_en $enable
  set pins $::gap_hang
  foreach inst $::gap_new {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} { lappend pins [list $inst SCE scan_en] }
  }
  foreach entry $pins {
    lassign $entry inst pin tree
    lassign [::gap_center [$inst getBBox]] px py
    # The best rank with room, and the nearest net of it.
    set best -1
    set best_distance 0
    set best_depth -1
    set leaves [dict get $trees $tree]
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net room lx ly depth
      if {$room <= 0} continue
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      # The scan enable is no clock: its nearest net serves.
      if {$tree eq "scan_en"} { set depth 0 }
      if {$depth > $best_depth || ($depth == $best_depth && $distance < $best_distance)} {
        set best $index
        set best_distance $distance
        set best_depth $depth
      }
    }
    if {$best < 0} { error "gap-cause: no leaf of $tree has room for [$inst getName]/$pin" }
    lassign [lindex $leaves $best] net room lx ly depth
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    lset leaves $best 1 [expr {$room - 1}]
    dict set trees $tree $leaves
    puts [format "gap-cause: %s/%s on %s (%s, depth %d), %.1f um away" [$inst getName] $pin [$net getName] $tree \
      $depth [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
}

# SCAN CHAINS
# Each domain's new registers form one stretch, ordered from the nearest, with each synchronizer's first
# stage straight before its second stage. The stretch goes into the nearest chain of its domain, in front of
# a register whose chain predecessor is no first stage.
proc ::gap_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    set previous ""
    for {set step 0} {$step < 4000} {incr step} {
      set next ""
      set work [list $net]
      while {[llength $work] > 0 && $next eq ""} {
        set here [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [::gap_input_loads $here] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
          } elseif {[::gap_is_buffer $inst]} {
            lappend work [[$inst findITerm X] getNet]
          }
        }
      }
      if {$next eq ""} break
      lappend members [list [$next getInst] $previous]
      set previous [$next getInst]
      set net [[[$next getInst] findITerm Q] getNet]
    }
    lappend chains $members
  }
  return $chains
}

proc ::gap_stitch {} {
  set block [ord::get_db_block]
  set chains [::gap_chains]
  set ports {core {0 13} apb {15 15}}
  foreach name {apb core} {
    set flops {}
    foreach inst $::gap_new {
      if {$::gap_domain([$inst getName]) eq $name && [[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    if {[llength $flops] == 0} continue

    # Insertion point: the register nearest to the new ones' mean place, in a chain of this domain, whose
    # predecessor is no first stage.
    lassign [dict get $ports $name] first last
    set fx 0
    set fy 0
    foreach inst $flops {
      lassign [::gap_center [$inst getBBox]] ix iy
      incr fx $ix
      incr fy $iy
    }
    set fx [expr {$fx / [llength $flops]}]
    set fy [expr {$fy / [llength $flops]}]
    set best ""
    set best_distance 0
    for {set index $first} {$index <= $last} {incr index} {
      foreach entry [lindex $chains $index] {
        lassign $entry inst previous
        if {$previous eq "" || [string match *first_stage* [$previous getName]]} continue
        lassign [::gap_center [$inst getBBox]] ix iy
        set distance [expr {abs($ix - $fx) + abs($iy - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $index $inst]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} { error "gap-cause: no insertion point in the $name chains" }
    lassign $best index target

    # Order: each register, or synchronizer pair with its first stage ahead, goes where it lengthens the
    # stretch least, which starts and ends at the insertion point. A far register then lies between two new
    # ones, never on the existing register's scan input.
    set units {}
    foreach inst $flops {
      if {[::gap_first_stage_of $inst] ne ""} continue
      if {[string match *first_stage* [$inst getName]]} {
        lappend units [list $inst [::gap_second_stage_of $inst]]
      } else {
        lappend units [list $inst]
      }
    }
    set start [::gap_center [$target getBBox]]
    set tour {}
    foreach unit $units {
      set head [::gap_center [[lindex $unit 0] getBBox]]
      set tail [::gap_center [[lindex $unit end] getBBox]]
      set best_at 0
      set best_cost ""
      for {set at 0} {$at <= [llength $tour]} {incr at} {
        set before [expr {$at == 0 ? $start : [::gap_center [[lindex $tour [expr {$at - 1}] end] getBBox]]}]
        set after [expr {$at == [llength $tour] ? $start : [::gap_center [[lindex $tour $at 0] getBBox]]}]
        set cost [expr {[::gap_distance $before $head] + [::gap_distance $tail $after] - [::gap_distance $before $after]}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best_at $at
        }
      }
      set tour [linsert $tour $best_at $unit]
    }
    set order [concat {*}$tour]
    if {[llength $order] != [llength $flops]} { error "gap-cause: the $name stretch holds [llength $order] of [llength $flops] registers" }

    # Stitching. A buffer beside the insertion point starts the stretch and another ends it, so that the
    # existing nets keep short branches and the stretch's own wires can be repaired.
    set scan_in [$target findITerm SCD]
    set entry [::gap_scan_buffer $target "scan_entry_$name" $name]
    [$entry findITerm A] connect [$scan_in getNet]
    set net [[$entry findITerm X] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }
    set exit [::gap_scan_buffer $target "scan_exit_$name" $name]
    [$exit findITerm A] connect $net
    ::gap_reconnect $scan_in [[$exit findITerm X] getNet]
    puts [format "gap-cause: %d %s registers into chain %d before %s, %.1f um from their mean place" [llength $order] \
      $name $index [$target getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# A buffer of the scan stretch, placed on the insertion point for the detailed placer to move.
proc ::gap_scan_buffer {target name domain} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] [::gap_escape "u_gap_cause.$name"]]
  set net [odb::dbNet_create $block [::gap_escape "u_gap_cause.${name}_net"]]
  [$buffer findITerm X] connect $net
  lassign [$target getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$domain eq "apb"} { [lindex [[$block findRegion apb_fence] getGroups] 0] addInst $buffer }
  lappend ::gap_new $buffer
  set ::gap_domain([$buffer getName]) $domain
  return $buffer
}

proc ::gap_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::gap_second_stage_of {first} {
  foreach iterm [::gap_input_loads [[$first findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
  }
  error "gap-cause: first stage [$first getName] feeds no second stage"
}

proc ::gap_first_stage_of {second} {
  set driver [::gap_driver [[$second findITerm D] getNet]]
  if {$driver ne "" && [string match *first_stage* [[$driver getInst] getName]]} { return [$driver getInst] }
  return ""
}

# REPORTS
proc ::gap_report_slack {when} {
  foreach scene {slow fast} {
    foreach delay {max min} {
      set slack [sta::worst_slack -scene $scene -$delay]
      puts [format "gap-cause: %s, worst %s slack at %s %.3f ns" $when [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack]
    }
  }
  # Every endpoint within 0.1 ns of the worst setup slack, to show which paths the ECO moved.
  set worst [sta::worst_slack -scene slow -max]
  puts "gap-cause: $when, setup endpoints within 0.1 ns of the worst at slow"
  report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$worst + 0.1}] -format end
}

proc ::gap_report_new_paths {} {
  set pins [get_pins -of_objects [get_cells {u_gap_cause.*}]]
  puts "gap-cause: paths through the [llength [get_cells {u_gap_cause.*}]] cells of the module"
  report_checks -path_delay max -through $pins -group_path_count 5 -format end
  report_checks -path_delay min -through $pins -group_path_count 5 -format end
  report_checks -path_delay max -through $pins
  report_checks -path_delay min -through $pins
}
