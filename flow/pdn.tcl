# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# TopMetal1 straps run across the strip and are the block's supply pins. TopMetal2 is left to the chip.
# Metal5 stays free for signals in the logic band, where a strap would also cut the rails' via stacks.
define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {TopMetal1}
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6}
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 (VDD! below, VDDARRAY! above, VSS! throughout). Metal5
# straps at a 16 um pitch cross each of them at least once, even on the 64-word macros.
define_pdn_grid -name {sram_grid} -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {2.0} -pitch {16.0} -offset {4.0}
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
