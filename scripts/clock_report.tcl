# LIBRARIES
# One corner a session, so that every arrival is that corner's own. The standard cells' Liberty is the
# flow's copy, which sign-off reads; the kit's later revision read core_clk arrivals 0.036 ns later.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow { set stdcell_lib sg13g2_stdcell_slow_1p08V_125C ; set sram_suffix slow_1p08V_125C }
  fast { set stdcell_lib sg13g2_stdcell_fast_1p32V_m40C ; set sram_suffix fast_1p32V_m55C }
  default { error "clock_report: unknown corner $corner" }
}
define_corners $corner
read_db $::env(CLOCK_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_lib.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

# PARASITICS AND CONSTRAINTS
# Parasitics come first: the SDC measures the mean clock arrival as it is read.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_ESTIMATE)]} {
  source flow/set_rc.tcl
  estimate_parasitics -placement
} else {
  error "clock_report: no parasitics (CLOCK_SPEF)"
}
set ::clock_tree_built 1
read_sdc constraints/shiso_ec_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  source $::env(FAULT)
}

# ARRIVALS
# The late rising arrival at every register and SRAM clock pin, with the SDC's derates.
proc arrivals {clock} {
  set result {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    lappend result [get_full_name $pin] $arrival
  }
  return $result
}

proc summary {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set ::report [open $::env(CLOCK_REPORT) w]
set ::misses 0
proc line {text} {
  puts $::report $text
  puts $text
}
proc miss {text} {
  line "MISS $text"
  incr ::misses
}
line [format "%-6s %-5s %-9s %-6s %6s %7s %7s %7s %7s" mode corner clock domain sinks min mean max skew]

# FUNCTIONAL TREES
if {$mode eq "func"} {
  set domains [open $::env(CLOCK_DOMAINS) w]
  foreach {clock domain skew_limit} {core_clk core 0.6 afe_clk afe 0.8 apb_clk apb 0} {
    set arrivals [arrivals $clock]
    if {[dict size $arrivals] == 0} {
      miss "$clock reaches no register"
      continue
    }
    dict for {pin arrival} $arrivals { puts $domains "$pin $domain" }
    lassign [summary $arrivals] count low mean high
    set skew [expr {$high - $low}]
    line [format "%-6s %-5s %-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f" $mode $corner $clock $domain $count $low $mean $high $skew]
    if {$skew_limit > 0 && $skew > $skew_limit} {
      miss [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
    }
  }
  close $domains

  # The core window is 2.4 to 3.0 ns at the slow corner, the neighbours' 2.7 ns insertion and the skew.
  if {$corner eq "slow"} {
    set early 0
    set late 0
    dict for {pin arrival} [arrivals core_clk] {
      if {$arrival < 2.4} { incr early }
      if {$arrival > 3.0} { incr late }
    }
    lassign [summary [arrivals core_clk]] count low mean high
    line [format "core_clk mean insertion %.3f ns, %d sinks before 2.4 ns, %d after 3.0 ns" $mean $early $late]
    if {$early + $late > 0} {
      miss [format "core_clk has %d sinks outside 2.4 to 3.0 ns" [expr {$early + $late}]]
    }
  }
}

# SHIFT TREE
# Every register is a port register in shift, so each must lie within 1.2 ns of the scan_clk mean.
if {$mode eq "shift"} {
  set domain_of {}
  set file [open $::env(CLOCK_DOMAINS)]
  while {[gets $file row] >= 0} {
    dict set domain_of [lindex $row 0] [lindex $row 1]
  }
  close $file
  set arrivals [arrivals scan_clk]
  if {[dict size $arrivals] == 0} {
    miss "scan_clk reaches no register"
  } else {
    lassign [summary $arrivals] count low mean high
    line [format "%-6s %-5s %-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f" $mode $corner scan_clk all $count $low $mean $high [expr {$high - $low}]]
    set groups {}
    dict for {pin arrival} $arrivals {
      if {![dict exists $domain_of $pin]} {
        miss "$pin has no functional clock"
        continue
      }
      dict set groups [dict get $domain_of $pin] $pin $arrival
    }
    foreach domain {core afe apb} {
      if {![dict exists $groups $domain]} {
        miss "scan_clk reaches no $domain register"
        continue
      }
      lassign [summary [dict get $groups $domain]] count low high_mean high
      line [format "%-6s %-5s %-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f" $mode $corner scan_clk $domain $count $low $high_mean $high [expr {$high - $low}]]
      if {$low < $mean - 1.2 || $high > $mean + 1.2} {
        miss [format "scan_clk %s registers span %.3f to %.3f ns, outside %.3f +/- 1.2 ns" $domain $low $high $mean]
      }
    }
  }
}

line "clock_report $mode $corner: $::misses misses"
close $::report
if {$::misses > 0} {
  exit 1
}
