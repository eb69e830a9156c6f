# CLOCK TRIM SESSION
# Reads the routed layout that flow/clock_trim.tcl wrote (or the first pass wrote), with the flow's slow and fast Liberty and
# its layer parasitics and routing settings, runs the trim and its routing, and writes the route stage's
# database.
set dir [file dirname [info script]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(TRIM_IN)
source $dir/set_rc.tcl
source $dir/fastroute.tcl
set ::all_args $::env(TRIM_DRT_ARGS)
source $dir/clock_trim_body.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} { error "clock_trim: the design has unrouted nets after the trim" }
write_db $::env(TRIM_OUT)
