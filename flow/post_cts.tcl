# =============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# =============================================================================

# Port delays count from the mean arrival at the port registers, which exists
# only now, so the constraints are read again before any timing repair.
set ::clock_tree_built 1
source $::env(RFE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
