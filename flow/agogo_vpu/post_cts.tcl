# ============================================================================
# post_cts.tcl : port budgets and repair after the cluster tree
# ============================================================================

global_connect

# constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_FILE)

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
