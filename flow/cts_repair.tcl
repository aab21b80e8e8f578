# ============================================================================
# cts_repair.tcl               Constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
