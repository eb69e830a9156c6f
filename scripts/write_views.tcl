read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set views $::env(VIEW_DIR)
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die starts at ([$die xMin] [$die yMin]), and the abstract takes it at the origin"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_line {xl yl xh yh} {
  return "        RECT [microns $xl] [microns $yl] [microns $xh] [microns $yh] ;"
}

# PINS
# Every port with its placed shapes, signal ports on their routing layer and the supplies on their
# TopMetal1 straps.
set lef [open $views/shiso_ec.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO shiso_ec\n  CLASS BLOCK ;\n  FOREIGN shiso_ec 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

set pin_shapes {}
foreach name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    set previous ""
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$use in {POWER GROUND} && $layer ne "TopMetal1"} {
        error "supply port $name has a pin on $layer"
      }
      if {$layer ne $previous} { puts $lef "      LAYER $layer ;" }
      set previous $layer
      puts $lef [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$use ni {POWER GROUND}} {
        lappend pin_shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      incr shapes
    }
    puts $lef "    END"
  }
  if {$shapes == 0} { error "port $name has no pin shape" }
  puts $lef "  END $name"
}

# OBSTRUCTIONS
# Metal1 to Metal5 are covered over the whole die, apart from a window at each signal pin. The window
# runs from the pin to the die edge and is one minimum spacing wider than the pin on both sides, so
# that the parent's wire can reach the pin and stay clear of the cover. Where the pin's own wire or via
# is wider than the pin inside the window, the cover is put back over that metal.
proc net_metal {net layer} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $found }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      lappend found [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

puts $lef "  OBS"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set windows {}
  set pins {}
  set own_metal {}
  foreach shape $pin_shapes {
    lassign $shape name pin_layer xl yl xh yh
    if {$pin_layer ne $layer_name} continue
    set distances [list north [expr {[$die yMax] - $yh}] south [expr {$yl - [$die yMin]}] \
      west [expr {$xl - [$die xMin]}] east [expr {[$die xMax] - $xh}]]
    set edge north
    foreach {side distance} $distances {
      if {$distance < [dict get $distances $edge]} { set edge $side }
    }
    switch $edge {
      north { set window [odb::newSetFromRect [expr {$xl - $spacing}] $yl [expr {$xh + $spacing}] [$die yMax]] }
      south { set window [odb::newSetFromRect [expr {$xl - $spacing}] [$die yMin] [expr {$xh + $spacing}] $yh] }
      west { set window [odb::newSetFromRect [$die xMin] [expr {$yl - $spacing}] $xh [expr {$yh + $spacing}]] }
      east { set window [odb::newSetFromRect $xl [expr {$yl - $spacing}] [$die xMax] [expr {$yh + $spacing}]] }
    }
    lappend windows $window
    lappend pins [odb::newSetFromRect $xl $yl $xh $yh]
    foreach metal [net_metal [[$block findBTerm $name] getNet] $layer] {
      lappend own_metal [odb::andSet $metal $window]
    }
  }
  set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[llength $windows] > 0} {
    set cover [odb::subtractSet $cover [odb::orSets $windows]]
  }
  if {[llength $own_metal] > 0} {
    set cover [odb::orSets [list $cover [odb::subtractSet [odb::orSets $own_metal] [odb::orSets $pins]]]]
  }
  set rects [odb::getRectangles $cover]
  puts $lef "    LAYER $layer_name ;"
  foreach rect $rects {
    puts $lef [rect_line [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  puts "write_views: $layer_name, [llength $windows] pin windows, [llength $rects] obstruction rectangles"
}
puts $lef "  END\nEND shiso_ec\n\nEND LIBRARY"
close $lef

# NETLIST
# Fill and decap cells have no signal pin and are left out. Antenna diodes, tie cells and the SRAM
# macros stay.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0 && ![$master isBlock]} { lappend physical_only [$master getName] }
  }
}
puts "write_views: netlist without [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views/shiso_ec.v

# SRAM INSTANCES
# Each macro of the layout must stand in the netlist as an instance of the kit's own cell.
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr placed [[$inst getMaster] getName] }
}
set file [open $views/shiso_ec.v]
set netlist [read $file]
close $file
set listed {}
foreach {line master} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} $netlist] {
  dict incr listed $master
}
if {[lsort -stride 2 $placed] ne [lsort -stride 2 $listed]} {
  error "the layout has the macros {$placed}, the netlist {$listed}"
}
foreach master [dict keys $listed] {
  if {![file exists $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef]} {
    error "$master is no SRAM of the kit"
  }
}
puts "write_views: macros in the netlist $listed"
