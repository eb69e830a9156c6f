proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The scan inputs and the output ports that a net reaches, through buffers.
proc net_loads {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Follow scan_in[index] from flop to flop and return the flops in shift order, or an error message.
proc trace_chain {index limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return [list error "scan_in\[$index\] is not connected"] }
  set net [$port getNet]
  set order {}
  while {[llength $order] <= $limit} {
    lassign [net_loads $net] pins ports
    if {[llength $pins] == 0} {
      if {[lsearch -exact $ports "scan_out\[$index\]"] >= 0} { return [list ok $order] }
      return [list error "ends after [llength $order] flip-flops without reaching scan_out\[$index\] (ports: $ports)"]
    }
    if {[llength $pins] > 1} {
      return [list error "forks to [llength $pins] scan inputs after [llength $order] flip-flops"]
    }
    set inst [[lindex $pins 0] getInst]
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return [list error "[$inst getName] has no Q net"] }
  }
  return [list error "longer than the $limit scan flip-flops in the design"]
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  source $::env(SCAN_FAULT)
}

# SPARES
# The spare flip-flops listed in flow/spares.tsv are off every chain, and only those are left out.
set spares [dict create]
set spare_file [open flow/spares.tsv]
foreach line [split [read $spare_file] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] < 2 || [string index $line 0] eq "#" || [lindex $fields 0] eq "name"} continue
  if {[string match sg13g2_sdf* [lindex $fields 1]]} { dict set spares [lindex $fields 0] 1 }
}
close $spare_file

# CHAINS
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[dict exists $spares [$inst getName]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
puts "scan flip-flops: $spare_flops listed spares left out of [dict size $spares] listed"
set lengths {}
set seen [dict create]
set repeated 0
for {set index 0} {$index < 16} {incr index} {
  lassign [trace_chain $index $flops] status result
  if {$status ne "ok"} {
    puts "scan chain $index: $result"
    lappend lengths -1
    continue
  }
  foreach inst $result {
    if {[dict exists $seen [$inst getName]]} { incr repeated }
    dict set seen [$inst getName] $index
  }
  lappend lengths [llength $result]
  puts [format "scan chain %2d: %4d flip-flops, first %s, last %s" $index [llength $result] \
    [[lindex $result 0] getName] [[lindex $result end] getName]]
}
puts "scan flip-flops: $flops in the design, [dict size $seen] on chains, $repeated on two chains"

set header [open $::env(SCAN_CHAINS) w]
puts $header "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $header "localparam int DESIGN_FLOPS = $flops;"
puts $header "localparam int CHAINED_FLOPS = [dict size $seen];"
close $header

# NETLIST
write_verilog $::env(SCAN_NETLIST)
