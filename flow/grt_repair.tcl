# ============================================================================
# grt_repair.tcl               Repair on global-route parasitics
# ============================================================================

# The stock stage repairs on global-route parasitics with an incremental
# reroute after each of its steps. This hook makes the same repairs in the
# order that leaves no electrical miss behind: slew and load, setup, slew
# and load again for the buffers that setup repair adds, then hold in both
# modes, then slew and load for the hold buffers. The stock repair is skipped (SKIP_INCREMENTAL_REPAIR).
log_cmd pin_access

# Metal3, the main horizontal layer, keeps a smaller reserve than the
# platform's. A route that still overflows stops the flow here.
set_global_routing_layer_adjustment Metal3 0.40
log_cmd global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt

# Clock nets that the route sent round the spine are rerouted before any
# timing is read (flow/clock_detours.tcl).
source $::env(FLOW_SCRIPTS)/clock_detours.tcl
check_clock_detours "hook route"

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -global_routing

# Capacitance for the setup and electrical repairs. On run full-5's routed
# database, the kit's extraction rules gave the nets above 100 fF 1.45 to
# 1.59 times the wire capacitance that the platform's layer values give on
# its global routes, and sign-off's slow corner adds 1.12 on top (the worst
# capacitance miss, read_sampled of slice 5, was 445 fF estimated here and
# 823 fF at sign-off). Nets under 20 fF came out at 0.66 times the estimate.
# Slew and load are therefore repaired on the platform's capacitance scaled
# by 1.4. Setup and hold are repaired on the platform's own values: the short
# nets that make up most of a path are already estimated high, and with the
# scaling the setup repair of run full-6 started from -3.46 ns on 1,097
# endpoints, against -1.68 ns on 316 in run full-5.
set ::rc_layers {}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
             $line -> layer ohms farads]} {
        dict set ::rc_layers $layer [list $ohms $farads]
    }
}
close $file
if {[dict size $::rc_layers] < 5} {
    utl::error FLW 976 "setRC.tcl: [dict size $::rc_layers] layers read, 5 expected"
}
proc scale_capacitance {factor} {
    dict for {layer values} $::rc_layers {
        lassign $values ohms farads
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}]
    }
    utl::info FLW 977 "layer capacitance at $factor times the platform's"
}

source $::env(FLOW_SCRIPTS)/repair_electrical.tcl

# The reroutes between repairs may leave overflow (run full-6 stopped at
# GRT-0116 after 722 setup buffers); the stage's own global route after this
# hook still stops the flow on any overflow.
proc reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# Region means of the tree, reported on global-route parasitics
set ::clock_balance_stage grt
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

scale_capacitance 1.4
estimate_parasitics -global_routing
repair_electrical
reroute
scale_capacitance 1.0
estimate_parasitics -global_routing

repair_timing_helper -setup
reroute

scale_capacitance 1.4
estimate_parasitics -global_routing
repair_electrical
reroute
scale_capacitance 1.0
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(TIMING_SDC)
# The shift constraints hold both resets at 1, and read_sdc keeps case
# analysis that the functional constraints don't set: set them free again.
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
estimate_parasitics -global_routing

# Delay cells that hold repair put on paths that miss setup
# (flow/hold_trade.tcl), inside an incremental route so that the nets it
# changes are routed again
source $::env(FLOW_SCRIPTS)/hold_trade.tcl
global_route -start_incremental
trade_hold_cells 0.0 $::env(HOLD_SLACK_MARGIN)
# Buffer chains are taken out in the repair rounds only. Taken out here, the
# deleted buffers stopped the next repair_design (run full-9): at EST-0104
# with global-route estimates, and with a segmentation fault in
# RepairDesign::repairDriver after a placement estimate.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
reroute

# Slew and load once more, for the hold buffers: in run full-5 a delay cell
# inserted at a write-lane register drove 535 fF with 3.37 ns of slew, the
# worst setup path at sign-off (-1.96 ns, runs/full-5.rst)
scale_capacitance 1.4
estimate_parasitics -global_routing
repair_electrical
reroute
scale_capacitance 1.0
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
