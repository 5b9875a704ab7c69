# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that at_mean_arrival gives
# every port delay its reference pin. The stock repair after the tree is
# skipped and runs here instead, on the budgets as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(COMMON_FLOW)/rebuffer_chains.tcl
set ::vt_parasitics "estimate_parasitics -placement"
source $::env(COMMON_FLOW)/vt_recover.tcl
global_connect
