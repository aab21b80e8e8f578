# ============================================================================
# check_placed.tcl             Floorplan and scan rules on the placed design
# ============================================================================

set results build/flow/results/ihp-sg13g2/bev_fusion/base
if {[info exists ::env(RESULTS)]} {
    set results $::env(RESULTS)
}
set failures 0

proc verdict {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-13s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc load_block {file} {
    if {![file exists $file]} {
        verdict database 0 "$file is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Utilization of the floorplan netlist
# ----------------------------------------------------------------------------

# Cells over the core less the macros and their 10 um halos, on the netlist
# that sized the core (after scan replacement, before placement repair)
set block [load_block $results/2_floorplan.odb]
set core  [$block getCoreArea]
set free_area  [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [um $block [$master getWidth]]
    set height [um $block [$master getHeight]]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - ($width + 20.0) * ($height + 20.0)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.1f%% at the floorplan, 52%% planned" $utilization]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

set block [load_block $results/3_place.odb]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x     [um $block [$core xMin]]
set core_y     [um $block [$core yMin]]
set core_east  [um $block [$core xMax]]
set core_width [um $block [$core dx]]
set shift      [expr {$core_width - 2020.0}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
}
puts [format "INFO  placed        %.0f um2 of cells, %.1f%% of the free core" $cell_area \
    [expr {100.0 * $cell_area / $free_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Expected orientation and row of each macro, found by master and name
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {bank\\?\[?([0-5])} $name -> index]} {
        dict set macros bank$index $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        dict set macros equiv $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        dict set macros stats $inst
    }
}
verdict macros [expr {[dict size $macros] == 8}] "[dict size $macros] of 8 macros found by master"

set plan {
    bank0 MX  10.0    west
    bank1 MX  10.0    east
    bank2 R0  551.3   west
    bank3 R0  551.3   east
    bank4 MX  742.7   west
    bank5 MX  742.7   east
    equiv R0  1133.7  north
    stats R0  1133.7  east
}
foreach {key orient row_y column} $plan {
    if {![dict exists $macros $key]} continue
    set inst [dict get $macros $key]
    set box  [$inst getBBox]
    set x    [expr {[um $block [$box xMin]] - $core_x}]
    set y    [expr {[um $block [$box yMin]] - $core_y}]
    set east [expr {[um $block [$box xMax]] - $core_x}]
    set ok [expr {[$inst getOrient] eq $orient && abs($y - $row_y) <= 4.0}]
    switch $column {
        east  { set ok [expr {$ok && abs($east - ($core_width - 11.0)) <= 1.0}] }
        west  { set ok [expr {$ok && abs($x - (380.0 + $shift)) <= 1.0}] }
        north { set ok [expr {$ok && abs($x - (967.7 + $shift)) <= 1.0}] }
    }
    set ok [expr {$ok && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict macro/$key $ok [format "%s at (%.2f, %.2f) in the core, %s" [$inst getName] $x $y [$inst getOrient]]
}

# Gaps between the banks of a row
foreach {west_key east_key} {bank0 bank1 bank2 bank3 bank4 bank5} {
    if {![dict exists $macros $west_key] || ![dict exists $macros $east_key]} continue
    set west_box [[dict get $macros $west_key] getBBox]
    set east_box [[dict get $macros $east_key] getBBox]
    set gap [um $block [expr {[$east_box xMin] - [$west_box xMax]}]]
    verdict gap/$west_key [expr {abs($gap - 60.0) <= 1.0}] [format "%.2f um to %s, 60 planned" $gap $east_key]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round(10.0 * [$block getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {key macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a 10 um halo [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_place {block bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    set box [[lindex $pins 0] getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    return [list $side [um $block $x] [um $block $y]]
}

set north_band_low  [expr {$core_y + 944.0}]
set north_band_high [expr {$core_y + 1123.7}]
set north_end       [expr {$core_x + 960.0 + $shift}]
set rules {
    {cam*}               west  {}
    {pt_in*}             west  {}
    {pt_out*}            east  {$y >= $north_band_low && $y <= $north_band_high}
    {obj_* csr_*}        north {$x <= $north_end}
    {core_clk fabric_clk core_rst_n fabric_rst_n scan_* test_mode} south {}
}
foreach {patterns side condition} $rules {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        set place [pin_place $block $bterm]
        if {$place eq ""} {
            lappend wrong $name
            continue
        }
        lassign $place found x y
        if {$found ne $side || ($condition ne "" && ![expr $condition])} {
            lappend wrong $name
        }
    }
    verdict pins/[lindex $patterns 0] [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins on the $side edge, [llength $wrong] misplaced [lrange $wrong 0 3]"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set config [open flow/config.mk]
set settings [read $config]
close $config
set ok [expr {[regexp -line {^export MIN_ROUTING_LAYER\s*=\s*Metal2\s*$} $settings] &&
              [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $settings]}]
verdict routing $ok "signal layers Metal2 to Metal5 in the flow settings"

set top_shapes 0
set pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [$net getName] [[$box getTechLayer] getName] 1
            }
        }
    }
}
set ok [expr {$top_shapes == 0}]
foreach net {VDD VSS} {
    set ok [expr {$ok && [dict exists $pin_layers $net] && [dict keys [dict get $pin_layers $net]] eq "TopMetal1"}]
}
verdict supply $ok "supply pins on TopMetal1 only, $top_shapes shapes on TopMetal2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The enable may reach the flops through the port buffer and repair buffers.
proc from_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set flops    0
set enabled  0
set stitched 0
set checked  {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data   [$inst findITerm SCD]
    if {$data eq "NULL"} continue
    incr flops
    set net [$enable getNet]
    if {$net ne "NULL"} {
        if {![dict exists $checked $net]} {
            dict set checked $net [from_port $net scan_en]
        }
        incr enabled [dict get $checked $net]
    }
    if {[$data getNet] ne "NULL"} {
        incr stitched
    }
}
verdict scan-enable [expr {$flops > 0 && $enabled == $flops}] "$enabled of $flops scan flops on scan_en"
verdict chains [expr {$flops > 0 && $stitched == $flops}] "$stitched of $flops scan inputs stitched into chains"

exit [expr {$failures > 0}]
