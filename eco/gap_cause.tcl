# LIBRARIES
# Both corners in one session with the routed layout's parasitics, as in the flow's own ECO rounds.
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

puts "gap-cause: release 1.0 as read"
::gap_report_slack before

# FREEZE
# Fill cells make way for the new ones and are placed again at the end. Every other cell is locked and
# held, so that repair can add cells but never move, resize or remove one. The existing nets are held
# once the module is joined to them, so that repair buffers only the new nets.
set block [ord::get_db_block]
remove_fillers
set frozen_count 0
foreach inst [$block getInsts] {
  set ::gap_status([$inst getId]) [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  incr frozen_count
}
set existing_nets [$block getNets]
puts "gap-cause: $frozen_count cells locked and held"

# The names of release 1.0's cells and nets, which the shift round holds in turn.
set names [open $::env(GAP_DIR)/release_cells.txt w]
foreach inst [$block getInsts] { puts $names [$inst getName] }
close $names
set names [open $::env(GAP_DIR)/release_nets.txt w]
foreach net $existing_nets { puts $names [$net getName] }
close $names
::eco_snapshot
source flow/fastroute.tcl
global_route -start_incremental

# MODULE
::gap_read_module $::env(GAP_JSON)

# TAPS
# Each input of the module joins an existing net, found from a port or from a register by its name. A
# port's input buffer is passed, so that the port still drives one buffer alone.
set taps [dict create]
dict set taps apb_psel [::gap_port_net apb_psel]
dict set taps apb_pwrite [::gap_port_net apb_pwrite]
for {set bit 2} {$bit <= 11} {incr bit} { dict set taps "apb_paddr\[$bit\]" [::gap_port_net "apb_paddr\[$bit\]"] }
for {set bit 0} {$bit <= 5} {incr bit} { dict set taps "apb_pwdata\[$bit\]" [::gap_port_net "apb_pwdata\[$bit\]"] }
for {set bit 0} {$bit <= 3} {incr bit} { dict set taps "apb_pstrb\[$bit\]" [::gap_port_net "apb_pstrb\[$bit\]"] }
dict set taps core_rst_n [::gap_port_net core_rst_n]
dict set taps afe_rst_n [::gap_port_net afe_rst_n]
dict set taps apb_pready [::gap_register_net {u_apb_bank.apb_pready$_*}]
dict set taps run [::gap_register_net {u_apb_bank.run_request$_*}]
dict set taps gap_active [::gap_register_net {u_afe_bridge.gap_active$_*}]
dict set taps overflow_seen [::gap_register_net {u_afe_bridge.u_overflow_sync.synced$_*}]
dict set taps framing_error [::gap_register_net {u_tail_fir.framing_error$_*}]
dict set taps afe_clock_present [::gap_register_net {u_afe_bridge.afe_clock_present$_*}]
dict set taps afe_alive_seen [::gap_register_net {u_afe_bridge.u_afe_alive_sync.synced$_*}]

# READ DATA AND ERROR
# The bank's registered PRDATA bits 5:0 and PSLVERR pass through the module on their way to the port
# buffers: each buffer's input leaves the bank's net for the module's output.
set cuts [dict create]
for {set bit 0} {$bit <= 5} {incr bit} {
  dict set cuts "bank_prdata\[$bit\]" "prdata\[$bit\]" "apb_prdata\[$bit\]"
}
dict set cuts bank_pslverr pslverr apb_pslverr

# CLOCKS AND RESETS
# Each new register hangs on the nearest leaf net of its own clock tree that has room under the fanout
# limit. The resets are tapped like the other inputs, from the reset pin of a register of the same domain.
set trees [dict create \
  apb_clock [::gap_clock_leaves {*u_apb_mux*}] \
  core_gclock [::gap_clock_leaves {*u_root_gate*}]]
dict set taps apb_reset_n [::gap_reset_net {u_apb_bank.apb_pready$_*}]
dict set taps core_reset_n [::gap_reset_net {u_afe_bridge.gap_active$_*}]

::gap_insert $taps $cuts $trees
::gap_place
::gap_hang_clocked $trees
::gap_stitch
foreach net $existing_nets { $net setDoNotTouch 1 }
puts "gap-cause: [llength $existing_nets] nets of release 1.0 held"

# REPAIR
# Only new cells and nets are free. The new nets are mended for slew, capacitance and fanout, then the
# new paths for setup and hold at both corners. The new nets have no extracted wires, so every net is
# estimated from placement first; without that the resizer saw no wire on the crossing nets, which then
# routed to 437 fF against 300. The margins leave room for the routed wire and the antenna round's diodes,
# which took one FRAMING request net from under the estimate to 348 fF with a margin of 10%.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
read_spef -corner slow $::env(GAP_SPEF).slow.spef
read_spef -corner fast $::env(GAP_SPEF).fast.spef
repair_timing -setup -setup_margin $::env(GAP_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(GAP_HOLD_MARGIN) -setup_margin $::env(GAP_SETUP_MARGIN) -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -verbose
::shiso_fence_update
detailed_placement
check_placement -verbose
::gap_check_frozen
puts "gap-cause: the edits took the wires off [::eco_unwire_changed] nets"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(GAP_DIR)/gap_route_drc.rpt -or_seed 7 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# The cells keep the status that they had.
foreach inst [$block getInsts] {
  if {[info exists ::gap_status([$inst getId])]} {
    $inst setPlacementStatus $::gap_status([$inst getId])
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
::gap_report_slack after
::gap_report_new_paths
write_db $::env(GAP_OUT)
