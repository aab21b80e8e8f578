# ============================================================================
# handoff_libraries.tcl        Corner views and routed database for hand-off
# ============================================================================

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set work    $::env(WORK)
set corner  $::env(CORNER)
set kit     $::env(PDK_ROOT)/ihp-sg13g2
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Capacitance is scaled from the kit's nominal extraction rules by the same
# factors as in sign-off's parasitic corners.
#                  cells             SRAMs             capacitance
set corners {
    slow  {slow_1p08V_125C  slow_1p08V_125C   1.12}
    fast  {fast_1p32V_m40C  fast_1p32V_m55C   0.88}
}
if {![dict exists $corners $corner]} {
    utl::error FLW 991 "CORNER must be slow or fast, not '$corner'"
}
lassign [dict get $corners $corner] cell_view sram_view cap_factor

# The cells' views are the platform's, which sign-off times the block with,
# so that the model follows the sign-off figures.
read_liberty $flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/libs.ref/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $results/6_final.odb
