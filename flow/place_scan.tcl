# ============================================================================
# place_scan.tcl               Register cloning and scan stitching
# ============================================================================

source $::env(FLOW_SCRIPTS)/clone_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
