# ============================================================================
# grt_repair.tcl               Setup repair on global-route parasitics
# ============================================================================

# The stock stage repairs setup and hold on global-route parasitics. Its hold
# repair reroutes incrementally after every move and took over ten minutes
# for each fifty buffers here, so the stage runs with SKIP_INCREMENTAL_REPAIR
# and this hook repairs slew and setup alone. Hold is repaired after the
# clock tree on placement parasitics and on the routed, extracted database.
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns
report_tns
