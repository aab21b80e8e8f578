# ============================================================================
# place_scan.tcl               Register cloning, scan stitching and enable
# ============================================================================

source $::env(FLOW_SCRIPTS)/clone_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

# SRAM tie-off cells beside their pins (flow/tie_cells.tcl); the repair
# round on the routed database does the same for any that moved away
source $::env(FLOW_SCRIPTS)/tie_cells.tcl
place_macro_ties 20.0
