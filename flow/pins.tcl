# ============================================================================
# pins.tcl                     Pin edges and ranges
# ============================================================================

# Ranges follow the placed macro rows and their 10 um halos, so they move
# with the core outline. Coordinates are die microns.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x  [expr {[$core xMin] / double($dbu)}]
set core_y  [expr {[$core yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set halo    10.0

set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set edges  [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {bank\\?\[?([0-5])} [$inst getName] -> index]} {
        dict set macros bank$index $edges
    } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        dict set macros equiv $edges
    }
}
if {[dict size $macros] != 7} {
    utl::error FLW 925 "Pin ranges need the six grid banks and the equivalence macro placed"
}

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The pass-through input enters level with the north band, where its corridor
# runs east. The cameras take the rest of the edge.
set north_band_low  [expr {[lindex [dict get $macros bank4] 3] + $halo}]
set north_band_high [expr {[lindex [dict get $macros equiv] 1] - $halo}]

set_io_pin_constraint -region left:[span $core_y [expr {$north_band_low - $halo}]] \
    -pin_names [port_names {cam*}]
set_io_pin_constraint -region left:[span $north_band_low $die_top] \
    -pin_names [port_names {pt_in[*]}] -group -order

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -region right:[span $north_band_low $north_band_high] \
    -pin_names [port_names {pt_out[*]}] -group -order

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# West of the north macro row
set north_end [expr {[lindex [dict get $macros equiv] 0] - $halo}]
set_io_pin_constraint -region top:[span $core_x $north_end] \
    -pin_names [port_names {obj_* csr_*}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The core clock enters through the gap between banks 0 and 1 to reach the
# middle of the core. The other south pins stay below the west block, since
# nothing routes across the south row.
set gap_low  [expr {[lindex [dict get $macros bank0] 2] + $halo}]
set gap_high [expr {[lindex [dict get $macros bank1] 0] - $halo}]
set west_end [expr {[lindex [dict get $macros bank0] 0] - $halo}]

set_io_pin_constraint -region bottom:[span $gap_low $gap_high] \
    -pin_names [port_names {core_clk}]
set_io_pin_constraint -region bottom:[span $core_x $west_end] \
    -pin_names [port_names {fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
