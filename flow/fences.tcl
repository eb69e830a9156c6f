# FENCES
# The APB bank's own logic sits at the west end under its pins. A fence holds a unit's registers, found by
# name, and every cell whose loads all lie in the fence, so that the logic feeding only that unit goes with
# it. The core side of the APB bank's crossings (u_core_port) stays free, beside the update engine.
proc ::shiso_fence_seed {inst fence} {
  set name [$inst getName]
  switch $fence {
    apb_fence { return [expr {[string match u_apb_bank.* $name] && ![string match u_apb_bank.u_core_port.* $name]}] }
  }
  return 0
}

proc ::shiso_fence_ports {fence} {
  switch $fence {
    apb_fence { return {apb_*} }
  }
  return {}
}

# Cells whose every load is a member, or a port of the fence, join it. Works back from the members' inputs,
# counting for each driver the loads found among the members, so that a net is walked once per load.
proc ::shiso_fill {members_name ports is_member add} {
  upvar 1 $members_name work
  array set seen {}
  array set loads {}
  set added 0
  for {set next 0} {$next < [llength $work]} {incr next} {
    set inst [lindex $work $next]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[{*}$is_member $driver] || [[$driver getMaster] isBlock] || [$driver isFixed]} continue
        set id [$driver getId]
        if {![info exists loads($id)]} { set loads($id) [::shiso_fill_loads $driver $ports] }
        incr seen($id)
        if {$seen($id) == $loads($id)} {
          {*}$add $driver
          lappend work $driver
          incr added
        }
      }
    }
  }
  return $added
}

# A driver's input loads, or -1 where one of its nets reaches a port outside the list.
proc ::shiso_fill_loads {inst ports} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      set match 0
      foreach pattern $ports {
        if {[string match $pattern [$bterm getName]]} { set match 1 }
      }
      if {!$match} { return -1 }
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { incr count }
    }
  }
  return $count
}

proc ::shiso_fence_fill {fence group} {
  set work {}
  foreach inst [$group getInsts] { lappend work $inst }
  return [::shiso_fill work [::shiso_fence_ports $fence] [list ::shiso_in_group $group] [list $group addInst]]
}

proc ::shiso_in_group {group inst} {
  return [expr {[$inst getGroup] ne "NULL"}]
}

proc ::shiso_fence_area {group} {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Seeds, then the cells that feed only the members. Called again after each step that adds cells.
proc ::shiso_fence_update {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set fence [$region getName]
    if {$region eq "NULL"} continue
    set group [lindex [$region getGroups] 0]
    set seeded 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq "NULL" && [::shiso_fence_seed $inst $fence]} {
        $group addInst $inst
        incr seeded
      }
    }
    set filled [::shiso_fence_fill $fence $group]
    set box [lindex [$region getBoundaries] 0]
    set density [expr {[::shiso_fence_area $group] / (double([$box getDX]) * [$box getDY])}]
    puts [format "fences: %s holds %d cells (%d by name, %d feeding them), %.0f%% full" \
      $fence [llength [$group getInsts]] $seeded $filled [expr {100.0 * $density}]]
  }
}

# Makes a fence's region and group and fills the group. Returns the members' area in um2.
proc ::shiso_fence_members {fence} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region [string map {_fence _group} $fence]]
  foreach inst [$block getInsts] {
    if {[::shiso_fence_seed $inst $fence]} { $group addInst $inst }
  }
  ::shiso_fence_fill $fence $group
  return [expr {[::shiso_fence_area $group] / $dbu / $dbu}]
}

proc ::shiso_fence_box {fence x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [$block findRegion $fence]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "fences: %s from %.2f %.2f to %.2f %.2f, %d cells" $fence $x0 $y0 $x1 $y1 \
    [llength [[lindex [$region getGroups] 0] getInsts]]]
}

# The area of the cells whose names start with one of the prefixes and of every cell whose loads all lie
# among them, without making a group.
proc ::shiso_unit_area {patterns} {
  set block [ord::get_db_block]
  array set ::shiso_unit {}
  set work {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set ::shiso_unit([$inst getId]) 1
        lappend work $inst
        break
      }
    }
  }
  ::shiso_fill work {} ::shiso_in_unit ::shiso_unit_add
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $work {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  array unset ::shiso_unit
  return $area
}

proc ::shiso_in_unit {inst} { return [info exists ::shiso_unit([$inst getId])] }
proc ::shiso_unit_add {inst} { set ::shiso_unit([$inst getId]) 1 }
