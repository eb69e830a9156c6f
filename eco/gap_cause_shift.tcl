# SHIFT ROUND
# Hold repair of the new paths in shift mode, on the routed and extracted layout of the first round. In
# shift the APB inputs count from the scan_clk mean, which the APB registers trail, so the decode of
# 0x030 missed hold by 0.10 ns at the fast corner after the first round alone. Release 1.0's cells stay
# locked and held and its nets held, as in the first round.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(GAP_IN)
source flow/set_rc.tcl
read_spef -corner slow $::env(GAP_SPEF).slow.spef
read_spef -corner fast $::env(GAP_SPEF).fast.spef
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*sg13g2_lgcp_1 *sg13g2_sighold *sg13g2_slgcp_1 *sg13g2_dfrbp_2}]
source eco/gap_cause_procs.tcl

# FREEZE
set block [ord::get_db_block]
remove_fillers
set file [open $::env(GAP_DIR)/release_cells.txt]
set held_cells 0
foreach name [split [read $file] "\n"] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "gap-cause: release 1.0's cell $name is gone" }
  set ::gap_status([$inst getId]) [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  incr held_cells
}
close $file
set file [open $::env(GAP_DIR)/release_nets.txt]
set held_nets {}
foreach name [split [read $file] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
close $file
puts "gap-cause: $held_cells cells and [llength $held_nets] nets of release 1.0 held"
# The first round's cells stay where they are too, so that only the hold buffers are legalized.
foreach inst [$block getInsts] {
  if {[info exists ::gap_status([$inst getId])]} continue
  set ::gap_status([$inst getId]) [$inst getPlacementStatus]
  set ::gap_free([$inst getId]) 1
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
::eco_snapshot
source flow/fastroute.tcl
global_route -start_incremental

# REPAIR
::gap_report_slack "shift, before"
repair_timing -hold -hold_margin $::env(GAP_HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -verbose
::shiso_fence_update
detailed_placement
check_placement -verbose
puts "gap-cause: the shift round took the wires off [::eco_unwire_changed] nets"
foreach name [array names ::before_place] {
  if {[$block findInst $name] eq "NULL" || [[$block findInst $name] getLocation] ne $::before_place($name)} {
    error "gap-cause: $name moved or went in the shift round"
  }
}

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(GAP_DIR)/gap_route_drc_shift.rpt -or_seed 7 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[info exists ::gap_status([$inst getId])]} {
    $inst setPlacementStatus $::gap_status([$inst getId])
    if {![info exists ::gap_free([$inst getId])]} { $inst setDoNotTouch 0 }
  }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
::gap_report_slack "shift, after"
write_db $::env(GAP_OUT)
