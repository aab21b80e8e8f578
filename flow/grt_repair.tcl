# ============================================================================
# grt_repair.tcl               Setup repair on global-route parasitics
# ============================================================================

# The stock stage repairs setup and hold on global-route parasitics. Its hold
# repair reroutes incrementally after every move and took over ten minutes
# for each fifty buffers here, so the stage runs with SKIP_INCREMENTAL_REPAIR
# and this hook repairs slew and setup alone. Hold is repaired after the
# clock tree on placement parasitics and on the routed, extracted database.
log_cmd pin_access

# Run full-2's global routes ended with two or three overflowing gcells
# after 10 to 26 minutes of congestion iterations, each of no capacity, in
# the column of a spine macro's east edge (x 1,274 to 1,282 um), mostly on
# clock nets. Metal3, the main horizontal layer, keeps a smaller reserve, and
# the routes here and in the stock stage may end so congested: detailed
# routing clears such single gcells, and its violations are counted by the
# run and by sign-off.
set_global_routing_layer_adjustment Metal3 0.40
log_cmd global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns
report_tns
