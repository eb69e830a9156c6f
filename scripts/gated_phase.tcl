# LIBRARIES
# One corner a session, so that every arrival is that corner's own.
foreach name {PHASE_ODB PHASE_SPEF PHASE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "gated_phase: $name is not set" }
}
foreach name {PHASE_ODB PHASE_SPEF} {
  if {![file readable $::env($name)]} { error "gated_phase: $name $::env($name) can't be read" }
}
set corner $::env(PHASE_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow { set stdcell_lib sg13g2_stdcell_slow_1p08V_125C ; set sram_suffix slow_1p08V_125C }
  fast { set stdcell_lib sg13g2_stdcell_fast_1p32V_m40C ; set sram_suffix fast_1p32V_m55C }
  default { error "gated_phase: unknown corner $corner" }
}
read_db $::env(PHASE_ODB)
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
read_spef $::env(PHASE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/shiso_ec_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  source $::env(FAULT)
}

# GATED CLOCK PINS
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
set root [get_pins -quiet u_run_control.u_root_gate.u_cell/GCLK]
if {[llength $gates] == 0 || [llength $root] == 0} { error "gated_phase: no root gate or no clock gates found" }
set gate_outputs [get_pins -of_objects $gates -filter "direction == output"]
set behind {}
foreach pin [get_fanout -from $gate_outputs -flat] { dict set behind [get_full_name $pin] 1 }
set pins $gate_outputs
foreach pin [all_registers -clock_pins] {
  if {[dict exists $behind [get_full_name $pin]]} { lappend pins $pin }
}
set registers [expr {[llength $pins] - [llength $gate_outputs]}]
if {$registers == 0} { error "gated_phase: no register clock pin behind a clock gate" }

# PHASES
# Both edges at a pin come down the same cells and wires, so each phase is taken from late arrivals on both
# edges and from early arrivals on both edges, and the shorter one counts. An early edge against a late one
# would charge the OCV derate twice to a single path.
set period [get_property [get_clocks core_clk] period]
set limit [expr {0.45 * $period}]

proc phases {pin period} {
  set high $period
  set low $period
  foreach side {max min} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    foreach value [list $rise $fall] {
      if {![string is double -strict $value] || abs($value) > 100 * $period} {
        error "gated_phase: no $side arrival at [get_full_name $pin]"
      }
    }
    # The difference is folded into one period, which also covers a pin behind an inverter.
    set width [expr {$fall - $rise - floor(($fall - $rise) / $period) * $period}]
    set high [expr {min($high, $width)}]
    set low [expr {min($low, $period - $width)}]
  }
  return [list $high $low]
}

set worst_high [list $period ""]
set worst_low [list $period ""]
set misses {}
foreach pin $pins {
  set name [get_full_name $pin]
  lassign [phases $pin $period] high low
  if {$high < [lindex $worst_high 0]} { set worst_high [list $high $name] }
  if {$low < [lindex $worst_low 0]} { set worst_low [list $low $name] }
  if {$high < $limit} { lappend misses [list $high high $name] }
  if {$low < $limit} { lappend misses [list $low low $name] }
}

# REPORT
lassign [phases $root $period] root_high root_low
puts [format "core_clk period %.3f ns, limit %.3f ns per phase, %d clock gates, %d register and SRAM clock pins" \
  $period $limit [llength $gates] $registers]
puts [format "root gate %s high %.3f ns low %.3f ns" [get_full_name $root] $root_high $root_low]
puts [format "worst high phase %.3f ns at %s" {*}$worst_high]
puts [format "worst low phase %.3f ns at %s" {*}$worst_low]
foreach miss [lrange [lsort -real -index 0 $misses] 0 19] {
  puts [format "MISS %s phase %.3f ns at %s" [lindex $miss 1] [lindex $miss 0] [lindex $miss 2]]
}
puts [format "gated_phase %s: worst high %.3f ns, worst low %.3f ns, limit %.3f ns, %d pins, %d misses" \
  $corner [lindex $worst_high 0] [lindex $worst_low 0] $limit [llength $pins] [llength $misses]]
if {[llength $misses] > 0} {
  exit 1
}
