proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Trace a clock pin back through gates and buffers to the domain's clock mux.
proc clock_domain {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    foreach {pattern domain} {*u_core_mux* core *u_afe_mux* afe *u_apb_mux* apb} {
      if {[string match $pattern [$source getName]]} { return $domain }
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[is_buffer $source]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The first two stages of a reset synchronizer take the reset port itself, whose release is asynchronous
# and has no removal check by a written exception in each SDC. Only those stages may go without one.
proc is_released_from_port {pin} {
  if {![string match *_reset_sync.* [get_full_name $pin]]} { return 0 }
  set sources [get_fanin -to $pin -startpoints_only]
  if {[llength $sources] == 0} { return 0 }
  foreach source $sources {
    if {[get_full_name $source] ni {core_rst_n afe_rst_n apb_rst_n}} { return 0 }
  }
  return 1
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

if {[catch {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set sdc [dict get {func constraints/shiso_ec_func.sdc shift constraints/shiso_ec_shift.sdc} $mode]
  set views [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  } $corner]
  foreach file [list $::env(FINAL_ODB) $::env(FINAL_SPEF) $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  # LIBRARIES
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[lindex $views 0].lib
  read_db $::env(FINAL_ODB)
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
  }
  foreach master [lsort -unique $masters] {
    read_liberty $kit/sg13g2_sram/lib/${master}_[lindex $views 1].lib
  }

  # PARASITICS
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(FINAL_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(FINAL_SPEF)
  sta::set_path_divider /

  # CONSTRAINTS
  # Sign-off holds scan_en low in the functional mode, so the flow's free scan enable must not leak in here.
  unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1

  # The SDC's port budgets time the nets before its set_load, and the timer keeps those reduced models
  # until the parasitics are read again.
  sta::set_path_divider $divider
  read_spef $::env(FINAL_SPEF)
  sta::set_path_divider /

  # ENDPOINTS
  # Every pin that a Liberty recovery or removal arc ends on, with the clock pin that the arc starts from.
  set checked_pins {}
  foreach cell [get_lib_cells */*] {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ni {recovery removal}} continue
      dict set checked_pins [get_name $cell] [[$arc_set to] name] [[$arc_set from] name]
    }
  }
  set endpoints {}
  set tied 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $checked_pins $master]} continue
    dict for {pin_name clock_pin} [dict get $checked_pins $master] {
      set pin [sta::find_pin [$inst getName]/$pin_name]
      if {$pin eq "NULL" || $pin eq ""} { error "no pin [$inst getName]/$pin_name in the timer" }
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr tied
        continue
      }
      set domain [clock_domain $inst $clock_pin]
      lappend endpoints [list $pin [expr {$domain eq "" ? "other" : $domain}]]
    }
  }

  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    source $::env(FAULT)
  }

  # SLACK
  set unconstrained 0
  set from_port 0
  set counts {}
  set figures {}
  foreach endpoint $endpoints {
    lassign $endpoint pin domain
    set name [get_full_name $pin]
    set recovery [get_property $pin slack_max]
    set removal [get_property $pin slack_min]
    if {![string is double -strict $recovery] || ![string is double -strict $removal]} {
      error "unreadable slack at $name: '$recovery' '$removal'"
    }
    foreach group [list $domain all] {
      dict incr counts $group
    }
    foreach check {recovery removal} value [list $recovery $removal] {
      if {abs($value) > 1e20 && $check eq "removal" && [is_released_from_port $pin]} {
        incr from_port
        continue
      }
      if {abs($value) > 1e20} {
        incr unconstrained
        if {$unconstrained <= 10} { puts "reset_timing: $name has no $check check" }
        continue
      }
      foreach group [list $domain all] {
        if {![dict exists $figures $group $check] || $value < [dict get $figures $group $check]} {
          dict set figures $group $check $value
          dict set figures $group ${check}_pin $name
        }
      }
    }
  }

  # REPORT
  set rows {}
  foreach group {core afe apb other all} {
    if {![dict exists $counts $group]} continue
    set row [list $mode $corner $group [dict get $counts $group]]
    foreach check {recovery removal} {
      set value [expr {[dict exists $figures $group $check] ? [dict get $figures $group $check] : ""}]
      set pin [expr {[dict exists $figures $group ${check}_pin] ? [dict get $figures $group ${check}_pin] : "-"}]
      lappend row [slack_text $value] $pin
    }
    lappend rows [format "%-6s %-5s %-6s %9s %9s  %-60s %9s  %s" {*}$row]
  }
  lappend rows "$mode $corner: [llength $endpoints] reset endpoints, $tied tied to a constant,\
    $from_port synchronizer stages released from their port without a removal check"
  set report [open $::env(REPORT) w]
  puts $report [join $rows \n]
  close $report
  puts [join $rows \n]

  # VERDICT
  set misses {}
  if {[llength $endpoints] == 0} { lappend misses "no reset endpoint found" }
  if {$unconstrained > 0} { lappend misses "$unconstrained recovery or removal checks unconstrained" }
  foreach check {recovery removal} {
    if {[dict exists $figures all $check] && [dict get $figures all $check] < 0} {
      lappend misses "negative $check slack [slack_text [dict get $figures all $check]] ns at [dict get $figures all ${check}_pin]"
    }
  }
} message]} {
  puts "reset_timing: could not run: $message"
  exit 1
}

if {[llength $misses]} {
  foreach miss $misses { puts "reset_timing: $mode $corner: $miss" }
  exit 1
}
puts "reset_timing: $mode $corner: recovery and removal met"
