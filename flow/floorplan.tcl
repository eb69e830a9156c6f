# SCAN REPLACEMENT
# Flip-flops become scan flip-flops before the outline is sized, because the outline is sized from the
# scan-replaced area and IHP's scan_replace fails once the power grid exists.
set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace

# UTILIZATION
# The outline is fixed, so this only reports the utilization that it gives. Buffers that synthesis left
# are removed later in this stage, so they are not counted. A tie cell is counted once for each pin it
# holds, because the stage gives every such pin its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL" && [$cell is_buffer]} continue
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
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
puts [format "Outline: cells %.0f um2, macros %.0f um2, %.1f%% of the fixed core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]
