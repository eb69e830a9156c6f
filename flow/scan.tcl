# PLACEMENT FOR STITCHING
# Every pin is fixed, so the flow skips its placement without pins. The chains are stitched by location,
# so that placement runs here first.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc clock_domain {inst} {
  # Trace the clock pin back through clock gates and buffers to the domain's clock mux.
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set name [$source getName]
    foreach {pattern domain} $::scan_domain_muxes {
      if {[string match $pattern $name]} { return $domain }
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a chain's last flip-flop, dropping the tie cell that held it low.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set others 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr others }
    }
    if {$others == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# SCAN FLIP-FLOPS BY DOMAIN
set ::scan_domain_muxes {*u_core_mux* core *u_afe_mux* afe *u_apb_mux* apb}
set block [ord::get_db_block]
set flops [dict create core {} afe {} apb {}]
set firsts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} { error "scan: [$inst getName] is clocked from no domain's clock mux" }
  dict lappend flops $domain $inst
  if {[string match *first_stage* [$inst getName]]} { lappend firsts $inst }
}

# SYNCHRONIZER PAIRS
# A first stage is stitched straight into its own second stage, so that it never ends a chain and its
# output still feeds that stage alone.
set follower [dict create]
set followers {}
foreach first $firsts {
  set net [[$first findITerm Q] getNet]
  set second ""
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} { error "scan: first stage [$first getName] feeds no second stage" }
  dict set follower [$first getName] $second
  lappend followers [$second getName]
}

# CHAIN ORDER
# Each domain's flip-flops are cut into bands of equal count by height. A chain runs east along the upper
# half of its band and back west along the lower half, so both its ends are at the west edge.
proc chain_order {insts} {
  set placed {}
  foreach inst $insts {
    if {[lsearch -exact $::scan_followers [$inst getName]] >= 0} continue
    lappend placed [list $inst {*}[location $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    set inst [lindex $entry 0]
    lappend order $inst
    if {[dict exists $::scan_follower [$inst getName]]} {
      lappend order [dict get $::scan_follower [$inst getName]]
    }
  }
  return $order
}

# CHAIN END
# A chain that ends on a register driving an output port would put scan_out on the port's net, so that
# register changes places with the nearest one before it that drives no port and is no synchronizer stage.
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc chain_end {order} {
  set last [lindex $order end]
  if {![drives_port $last]} { return $order }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set name [$inst getName]
    if {[drives_port $inst] || [string match *first_stage* $name] || [lsearch -exact $::scan_followers $name] >= 0} continue
    return [lreplace [lreplace $order end end $inst] $index $index $last]
  }
  error "scan: every register of a chain drives a port"
}

set ::scan_follower $follower
set ::scan_followers $followers
set chains {}
foreach {domain count first_port} {core 14 0 afe 1 14 apb 1 15} {
  set placed {}
  foreach inst [dict get $flops $domain] {
    lappend placed [list $inst [lindex [location $inst] 1]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set from [expr {$band * $total / $count}]
    set to [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $placed $from $to] { lappend members [lindex $entry 0] }
    lappend chains [list [expr {$first_port + $band}] $domain [chain_end [chain_order $members]]]
  }
}

# STITCHING
set enable [port_net scan_en]
foreach chain $chains {
  lassign $chain index domain order
  if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
    error "scan: chain $index has [llength $order] flip-flops, over $::env(SCAN_MAX_LENGTH)"
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    connect_pin [$inst findITerm SCD] $previous
    connect_pin [$inst findITerm SCE] $enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }
  drive_port "scan_out\[$index\]" $previous
  puts [format "Scan chain %2d: %-4s %4d flip-flops, last %s" $index $domain [llength $order] [[lindex $order end] getName]]
}
