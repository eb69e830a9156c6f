# LIBRARIES AND DATABASE
# The typical corner's Liberty and SPEF, which sign-off's power run reads, so that loads match its power.
set run $::env(POWER_RUN)
set out $::env(POWER_DUMP)
set spef $run/parasitics/typ_1p20V_25C.spef
foreach path [list $::env(POWER_ODB) $spef] {
  if {![file readable $path]} { error "power_dump: cannot read $path" }
}
set macro_libs [glob -nocomplain $run/power/macro*.lib]
if {![llength $macro_libs]} { error "power_dump: no macro Liberty in $run/power" }

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
file mkdir $out

proc liberty_of {inst} {
  return [sta::find_liberty_cell [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set cell [liberty_of $inst]
  if {$cell in {"" NULL}} { return 0 }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc load_pf {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} { error "power_dump: net [$net getName] not in the timing network" }
  return [expr {[$sta_net capacitance $::scene max] * 1e12}]
}

# CELLS
set cells [open $out/cells.tsv w]
puts $cells "instance\tmaster\tarea_um2\tmacro"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $cells [join [list [$inst getName] [$master getName] [format %.4f $area] [$master isBlock]] \t]
}
close $cells

set ports [open $out/ports.tsv w]
puts $ports "port\tdirection"
foreach bterm [$block getBTerms] {
  puts $ports "[$bterm getName]\t[$bterm getIoType]"
}
close $ports

# NETS
set nets [open $out/nets.tsv w]
puts $nets "net\tdriver\tloads"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  puts $nets [join [list [$net getName] $driver [join $loads " "]] \t]
}
close $nets

# CLOCK TREES
# Every master's register clock pins, so that a register is told from logic by its pin and not by its name.
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]" 1
}

set tree [open $out/clock.tsv w]
puts $tree "instance\tmaster\trole\tdomain\tlevel\tdriver\tgate\tfanout\tregisters\tmacros\tgates\tload_pf"
set sinks [open $out/sinks.tsv w]
puts $sinks "instance\tmaster\tkind\tdomain\tgate\tdriver"
set seen {}

# The functional clocks go first, so a cell that scan_clk also reaches through a clock mux keeps its own domain.
foreach domain $::env(POWER_CLOCKS) {
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL"} { error "power_dump: no clock port $domain" }
  set queue [list [list [$bterm getNet] 0 port - -]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level driver driver_name gate
    set counts [dict create fanout 0 registers 0 macros 0 gates 0]
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin "$name/[[$iterm getMTerm] getName]"
      dict incr counts fanout
      if {[is_clock_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict incr counts gates
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend next [list $inst gate $name]
      } elseif {[[$inst getMaster] isBlock]} {
        dict incr counts macros
        if {![dict exists $seen $pin]} {
          dict set seen $pin 1
          puts $sinks [join [list $name $master macro $domain $gate $driver_name] \t]
        }
      } elseif {[dict exists $register_clock_pins "$master/[[$iterm getMTerm] getName]"]} {
        dict incr counts registers
        if {![dict exists $seen $pin]} {
          dict set seen $pin 1
          puts $sinks [join [list $name $master register $domain $gate $driver_name] \t]
        }
      } elseif {[liberty_of $inst] ni {"" NULL}} {
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set role [expr {[is_repeater $inst] ? ([[liberty_of $inst] is_inverter] ? "inverter" : "buffer") : "logic"}]
        lappend next [list $inst $role $gate]
      } else {
        error "power_dump: clock net [$net getName] reaches $pin of $master, which has no Liberty"
      }
    }
    if {$driver ne "port"} {
      puts $tree [join [list $driver_name [[$driver getMaster] getName] [lindex $item 5] $domain $level \
        [lindex $item 6] $gate [dict get $counts fanout] [dict get $counts registers] [dict get $counts macros] \
        [dict get $counts gates] [format %.5f [load_pf $net]]] \t]
    }
    foreach entry $next {
      lassign $entry inst role parent_gate
      set below_gate [expr {$role eq "gate" ? [$inst getName] : $gate}]
      set nets [output_nets $inst]
      if {![llength $nets]} {
        puts $tree [join [list [$inst getName] [[$inst getMaster] getName] $role $domain [expr {$level + 1}] \
          $driver_name $gate 0 0 0 0 0.0] \t]
      }
      foreach out_net $nets {
        lappend queue [list $out_net [expr {$level + 1}] $inst [$inst getName] $below_gate $role \
          [expr {$driver eq "port" ? $domain : $driver_name}]]
      }
    }
  }
}
close $tree
close $sinks

# HOLD DELAY CELLS
# Each delay cell's chain is walked back through repeaters to its start (port, register or logic) and forward
# to its end, where a net with several loads ends the walk.
set hold [open $out/hold.tsv w]
puts $hold "instance\tmaster\tstart\tstart_kind\tend\tend_kind"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^sg13g2_dlygate} $master] && !([regexp {^hold[0-9]+$} $name] && [is_repeater $inst])} continue

  set start ""
  set current $inst
  while {$start eq ""} {
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { set start [list [$current getName] open]; break }
    set bterms [$input getBTerms]
    if {[llength $bterms]} { set start [list [[lindex $bterms 0] getName] port]; break }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { set start [list [$input getName] undriven]; break }
    if {[is_repeater $driver]} { set current $driver; continue }
    set kind [expr {[[$driver getMaster] isBlock] ? "macro" : "logic"}]
    foreach iterm [$driver getITerms] {
      if {[dict exists $register_clock_pins "[[$driver getMaster] getName]/[[$iterm getMTerm] getName]"]} { set kind register }
    }
    set start [list [$driver getName] $kind]
  }

  set end ""
  set current $inst
  while {$end eq ""} {
    set nets [output_nets $current]
    if {![llength $nets]} { set end [list [$current getName] open]; break }
    set net [lindex $nets 0]
    if {[llength [$net getBTerms]]} { set end [list [[lindex [$net getBTerms] 0] getName] port]; break }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { set end [list [$net getName] "loads[llength $loads]"]; break }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[is_repeater $load_inst]} { set current $load_inst; continue }
    set end [list "[$load_inst getName]/[[$load getMTerm] getName]" [[$load_inst getMaster] getName]]
  }
  puts $hold [join [list $name $master {*}$start {*}$end] \t]
}
close $hold
puts "power_dump: written to $out"
