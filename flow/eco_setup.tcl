# SETUP ROUND
# The clock round's layout, extracted as sign-off extracts it, gets a last func setup repair by stronger
# cells only. The rounds before it repair setup in their own views, and their later routing and the
# re-extraction between rounds take some of it back (run 34's clock round read -0.0012 ns at sign-off, on
# a gate enable behind a buf_1 that drives 184 fF). A round that only resizes changes no connection, so
# the SRAM diodes, the fence and the spare cells stay as they are.

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(ECO_IN)
source flow/set_rc.tcl
read_spef -corner slow $::env(ECO_SPEF).slow.spef
read_spef -corner fast $::env(ECO_SPEF).fast.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*sg13g2_lgcp_1 *sg13g2_sighold *sg13g2_slgcp_1 *sg13g2_dfrbp_2}]

report_worst_slack -max
report_worst_slack -min

# CLOCK CELLS HELD
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} { lappend held [$iterm getInst] }
  }
}
set held [lsort -unique $held]
foreach inst $held { $inst setDoNotTouch 1 }
puts "eco_setup: [llength $held] clock drivers held"

# REPAIR
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
source flow/fastroute.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

# Every net of a resized or moved cell is routed again, since a stronger cell has its pins elsewhere.
set resized 0
set moved 0
set unwired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco_setup: $name is new, and this round only resizes" }
  set master [[$inst getMaster] getName]
  set changed 0
  if {[dict get $masters $name] ne $master} {
    puts "eco_setup: $name [dict get $masters $name] to $master"
    incr resized
    set changed 1
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
    set changed 1
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
}
puts "eco_setup: $resized cells resized, $moved moved by legalization, $unwired nets unwired"

# ROUTING
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc_setup.rpt -or_seed 7 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
foreach inst $held { $inst setDoNotTouch 0 }
write_db $::env(ECO_OUT)
