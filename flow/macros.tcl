# ============================================================================
# macros.tcl                   SRAM rows of the floorplan
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set banks {}
foreach inst [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {![regexp {bank\\?\[?([0-5])} [$inst getName] -> index]} {
        utl::error FLW 910 "Grid macro [$inst getName] has no bank number in its name"
    }
    dict set banks $index $inst
}
set equiv [instances_of $block RM_IHPSG13_1P_256x16_c2_bm_bist]
set stats [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[dict size $banks] != 6 || [llength $equiv] != 1 || [llength $stats] != 1} {
    utl::error FLW 911 "Expected six grid banks, one equivalence and one statistics macro"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Every position follows from the core outline. The south row sits 10 um
# above the core's lower edge and the north row 10 um below its upper edge.
# The two logic bands share the height between the rows and the spine in the
# plan's proportion (330 um south to 179.7 um north), and the rows end 11 um
# short of the east edge, so the west block takes any change of width. Macro
# pins lie on the lower edge of the LEF, so R0 faces them south and MX north.
# Positions snap to the site in x and to the row in y.
set site_width   0.48
set row_height   3.78
set halo         10.0
set bank_gap     60.0
set north_gap    20.0
set core_height  [expr {[$core dy] / double($dbu)}]
set bank_width   [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height  [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set equiv_width  [expr {[[[lindex $equiv 0] getMaster] getWidth] / double($dbu)}]
set north_height [expr {[[[lindex $stats 0] getMaster] getHeight] / double($dbu)}]
set east_x       [expr {$core_east - $core_x - 11.0}]

set east_bank_x  [expr {$east_x - $bank_width}]
set west_bank_x  [expr {$east_bank_x - $bank_gap - $bank_width}]
set equiv_x      [expr {$east_bank_x - $north_gap - $equiv_width}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set south_y    [snap $halo $row_height]
set north_y    [snap [expr {$core_height - $halo - $north_height}] $row_height]
# The two spine rows stand back to back. Their NWells belong to different
# nets across the gap, which the kit's rule NW.b1 wants at least 1.8 um
# apart: the step is the bank height and that spacing, rounded up to a row
# (a gap of 1.44 um in run full-1 gave 520 NW.b1 markers).
set nwell_gap  1.8
set spine_step [expr {ceil(($bank_height + $nwell_gap) / $row_height) * $row_height}]
set south_top  [expr {$south_y + $bank_height + $halo}]
set bands      [expr {$north_y - $halo - $south_top - 2 * $halo - $spine_step - $bank_height}]
set south_band [expr {$bands * 330.0 / (330.0 + 179.7)}]
set lower_y    [snap [expr {$south_top + $south_band + $halo}] $row_height]
set upper_y    [expr {$lower_y + $spine_step}]
set north_band [expr {$north_y - $halo - ($upper_y + $bank_height + $halo)}]
if {$lower_y - $halo - $south_top < 150.0 || $north_band < 80.0} {
    utl::error FLW 913 "Core height of [format %.1f $core_height] um leaves the logic bands too low"
}
utl::info FLW 914 [format "South band %.2f um, north band %.2f um high" \
    [expr {$lower_y - $halo - $south_top}] $north_band]

set placements [list \
    [dict get $banks 0] $west_bank_x $south_y MX \
    [dict get $banks 1] $east_bank_x $south_y MX \
    [dict get $banks 2] $west_bank_x $lower_y R0 \
    [dict get $banks 3] $east_bank_x $lower_y R0 \
    [dict get $banks 4] $west_bank_x $upper_y MX \
    [dict get $banks 5] $east_bank_x $upper_y MX \
    [lindex $equiv 0]   $equiv_x     $north_y R0 \
    [lindex $stats 0]   $east_bank_x $north_y R0]

foreach {inst x y orient} $placements {
    set x [expr {$core_x + [snap $x $site_width]}]
    set y [expr {$core_y + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    utl::info FLW 912 [format "%-40s %9.2f %9.2f %s" [$inst getName] $x $y $orient]
}
