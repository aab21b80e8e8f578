# ============================================================================
# pins.tcl                     Pin edges and ranges
# ============================================================================

# Ranges are given against the planned 2,020 um core and move east with the
# core's east edge, as the macro rows do. Coordinates are die microns.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x  [expr {[$core xMin] / double($dbu)}]
set core_y  [expr {[$core yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set shift   [expr {[$core dx] / double($dbu) - 2020.0}]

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
set north_band_low  [expr {$core_y + 944.0}]
set north_band_high [expr {$core_y + 1123.7}]

set_io_pin_constraint -region left:[span $core_y [expr {$north_band_low - 10.0}]] \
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
set north_end [expr {$core_x + 960.0 + $shift}]
set_io_pin_constraint -region top:[span $core_x $north_end] \
    -pin_names [port_names {obj_* csr_*}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The core clock enters through the gap between banks 0 and 1 to reach the
# middle of the core. The other south pins stay below the west block, since
# nothing routes across the south row.
set gap_low  [expr {$core_x + 1164.5 + $shift + 10.0}]
set gap_high [expr {$core_x + 1224.5 + $shift - 10.0}]
set west_end [expr {$core_x + 370.0 + $shift}]

set_io_pin_constraint -region bottom:[span $gap_low $gap_high] \
    -pin_names [port_names {core_clk}]
set_io_pin_constraint -region bottom:[span $core_x $west_end] \
    -pin_names [port_names {fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
