# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SHISO_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
