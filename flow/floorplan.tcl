# SCAN REPLACEMENT
# Flip-flops become scan flip-flops before the outline is sized, because the outline is sized from the
# scan-replaced area and IHP's scan_replace fails once the power grid exists.
set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace

# OUTLINE
# The core holds the standard cells and the macros at the planned utilization, with the strip's aspect ratio.
# Buffers that synthesis left are removed later in this stage, so they are not counted. A tie cell is
# counted once for each pin it holds, because the stage gives every such pin its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL" && [$cell is_buffer]} {
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.0f um2 (synthesis buffers %.0f um2 left out), macros %.0f um2" \
  $cell_area $buffer_area $macro_area]
puts [format "Outline: core %.2f x %.2f um at %.1f%% and %.2f:1, die %s" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}] $::env(DIE_AREA)]
