# WORST SLACK OF THE ECO'S NEW PATHS (make eco-new-paths)
# A report, not a check: sign-off's slack judges every path. One mode and one corner a session, with only
# that corner's libraries and extraction. A new path is one that starts at a register that the ECO added,
# or ends at one, or ends at an output port whose driver the ECO moved onto the module (PRDATA[5:0] and
# PSLVERR). Every path through an added cell is one of these: the taps and repair buffers feed only added
# registers, and the scan stretches begin at added registers or end at them. Instances are told apart by
# name against release 1.0's final database.
proc new_paths_names {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] { dict set names [$inst getName] 1 }
  odb::dbDatabase_destroy $db
  return $names
}


set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(NEW_PATHS_SDC)
set views [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
foreach file [list $::env(START_ODB) $::env(ECO_ODB) $::env(ECO_SPEF) $sdc] {
  if {![file readable $file]} { error "new_paths: cannot read $file" }
}
set start_names [new_paths_names $::env(START_ODB)]

# LIBRARIES, LAYOUT, PARASITICS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[lindex $views 0].lib
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set masters {}
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend masters [$master getName] }
  if {![dict exists $start_names [$inst getName]] && ![$master isFiller]} { lappend added $inst }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_[lindex $views 1].lib
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(ECO_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(ECO_SPEF)
sta::set_path_divider /

# CONSTRAINTS, as the project's own timing reports read them
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
sta::set_path_divider $divider
read_spef $::env(ECO_SPEF)
sta::set_path_divider /

# NEW REGISTERS AND ENDPOINTS
set registers {}
set endpoints {}
foreach inst $added {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [sta::find_pin "$name/$mterm"]
    if {$pin eq "NULL" || $pin eq ""} { error "new_paths: no pin $name/$mterm in the timer" }
    if {$mterm eq "CLK"} { lappend registers $pin } else { lappend endpoints $pin }
  }
}
set ports [get_ports {apb_prdata[0] apb_prdata[1] apb_prdata[2] apb_prdata[3] apb_prdata[4] apb_prdata[5] apb_pslverr}]
if {[llength $ports] != 7} { error "new_paths: [llength $ports] of the 7 moved output ports found" }
set antennas [llength [lsearch -all -inline -regexp [lmap inst $added {[$inst getMaster] getName}] antenna]]
puts "new_paths: $mode $corner, [llength $added] added instances ($antennas antenna diodes), [llength $registers] added registers, [llength $endpoints] register pins and [llength $ports] ports as endpoints"
if {[llength $registers] != 43} { error "new_paths: [llength $registers] added registers, 43 expected" }

# WORST PATHS
# A search's path ends are freed by the next search, so each is read into a list of slack, start and end
# at once (keeping them crashed the timer).
proc new_paths_found {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    lappend found [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return $found
}

proc new_paths_worst {found} {
  set worst ""
  foreach entry $found {
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} { set worst $entry }
  }
  return $worst
}

proc new_paths_line {label entry} {
  if {$entry eq ""} { return "new_paths: $label none" }
  lassign $entry slack start end
  return [format "new_paths: %-16s %9.4f ns  %s -> %s" $label $slack $start $end]
}

foreach {check delay} {setup max hold min} {
  set all [new_paths_found -path_delay $delay]
  set new [new_paths_found -path_delay $delay -from $registers]
  foreach pin $endpoints {
    set new [concat $new [new_paths_found -path_delay $delay -to $pin]]
  }
  set new [concat $new [new_paths_found -path_delay $delay -to $ports]]
  puts [new_paths_line "$check all" [new_paths_worst $all]]
  puts [new_paths_line "$check new" [new_paths_worst $new]]
  if {[llength $new] == 0} { error "new_paths: no $check path from or to the added registers" }
}
