# FUNCTIONAL GUARD
# Between the ECO's functional and shift rounds: the functional round's layout, extracted as sign-off
# extracts it, is timed in func at both corners, and every pin on the worst path to each endpoint with
# less than ECO_GUARD_SLACK of setup slack is written to ECO_GUARD. The shift round holds those pins'
# nets, so that its hold repair, which sees only the shift constraints, puts no delay on a path that
# func needs. (A hold buffer at the port dmt_tone_ready, 1.03 ns at the slow corner, had left func
# setup at -0.53 ns.)
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(ECO_IN)
read_spef -corner slow $::env(ECO_SPEF).slow.spef
read_spef -corner fast $::env(ECO_SPEF).fast.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set limit $::env(ECO_GUARD_SLACK)
set ends [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
# A path's first point may be a clock edge with no pin; it is counted, and nothing else is passed over.
set pins {}
set pinless 0
foreach end $ends {
  foreach point [get_property $end points] {
    if {[catch {get_full_name [get_property $point pin]} name]} { incr pinless ; continue }
    dict set pins $name 1
  }
}
if {$pinless > [llength $ends]} { error "func_guard: $pinless path points without a pin on [llength $ends] paths" }
set file [open $::env(ECO_GUARD) w]
puts $file "# Pins on the worst func path to each of [llength $ends] endpoints with under $limit ns of setup slack"
puts $file "# at the slow or fast corner, on $::env(ECO_IN); written by flow/func_guard.tcl"
foreach name [lsort [dict keys $pins]] { puts $file $name }
close $file
report_worst_slack -max
puts "func_guard: [dict size $pins] pins on the paths to [llength $ends] endpoints under $limit ns, in $::env(ECO_GUARD)"
