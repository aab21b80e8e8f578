# ============================================================================
# place_blockages.tcl          Soft blockage over the spine channel
# ============================================================================

# The 60 um channel between the spine banks is the only north-south route
# between the bands. Left open, the placer fills it with slice logic and
# global routing overflows there, so it is kept free of placed cells. Repair
# buffers may still use it.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
        [regexp {bank\\?\[?([0-5])} [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
    }
}

set lower_west [dict get $banks 2]
set lower_east [dict get $banks 3]
set upper_west [dict get $banks 4]
set blockage [odb::dbBlockage_create $block [$lower_west xMax] [$lower_west yMin] \
    [$lower_east xMin] [$upper_west yMax]]
$blockage setSoft
utl::info FLW 930 [format "Soft blockage over the spine channel, %.1f x %.1f um" \
    [expr {([$lower_east xMin] - [$lower_west xMax]) / double([$block getDbUnitsPerMicron])}] \
    [expr {([$upper_west yMax] - [$lower_west yMin]) / double([$block getDbUnitsPerMicron])}]]
