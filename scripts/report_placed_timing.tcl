# LIBRARIES
# The slow corner alone: standard cells and each macro's own view.
read_db $::env(PLACED_ODB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SLACK AT THE SLOW CORNER
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {core_clk afe_clk apb_clk} {
  set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "%-9s no path" $clock]
    continue
  }
  puts [format "%-9s worst setup slack %.3f ns" $clock [get_property $path slack]]
}

# WORST PATHS
# Logic depth counts the cells between the start and the end point, buffers included.
foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 30 -endpoint_path_count 1] {
  set depth [expr {[llength [get_property $path points]] / 2 - 1}]
  puts [format "%8.3f  depth %3d  %s -> %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
