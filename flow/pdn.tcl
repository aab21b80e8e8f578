# ============================================================================
# pdn.tcl                      Power grid of bev_fusion
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to
# the chip. Each strap is fed along its whole length, so the rails need no
# Metal5 straps between the macros, and Metal5 keeps its tracks for signals
# there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The strap pairs are centred on the core, whatever its width.
set block       [ord::get_db_block]
set core_width  [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
set strap_pitch 75.6
set pair_width  [expr {2 * 2.2 + 35.6}]
set pairs       [expr {int(floor(($core_width - $pair_width) / $strap_pitch)) + 1}]
set strap_offset [format %.2f [expr {($core_width - ($pairs - 1) * $strap_pitch - $pair_width) / 2.0}]]

add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset \
    -spacing 35.6 -starts_with POWER

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 straps over
# their whole height, with VDD! partly only below 38.8 um and VDDARRAY! only
# above 45.5 um of the LEF. Metal5 straps every 20 um cross all of them, in
# either orientation, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -halo {10 10 10 10} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0 \
    -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
