# ============================================================================
# check_floorplan.tcl          Floorplan, pin, layer and scan rules
# ============================================================================
# Usage: [ODB=...] [FLOORPLAN_ODB=...] [SIZE_REPORT=...] openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

set root    [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build/flow/results/ihp-sg13g2/bev_fusion/base]
set odb     [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/3_place.odb"}]
set plan    [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set config  [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/flow/config.mk"}]
set sizing  [expr {[info exists ::env(SIZE_REPORT)] ? $::env(SIZE_REPORT) : "$root/build/flow/reports/ihp-sg13g2/bev_fusion/base/2_floorplan_size.txt"}]
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set outcomes {}

proc record {status item text} {
    lappend ::outcomes $status $item
    puts "$status $item: $text"
}

# Every item runs on its own, and one that cannot run fails.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        record FAIL $item "could not run: $message"
    }
}

foreach file [list $odb $library] {
    if {![file exists $file]} {
        puts "FAIL check_floorplan: missing $file"
        exit 1
    }
}
read_liberty $library
read_db $odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x      [expr {[$core xMin] / $dbu}]
set core_y      [expr {[$core yMin] / $dbu}]
set core_width  [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]

proc um {value} {
    return [expr {$value / $::dbu}]
}

set repeaters {}

proc is_repeater {master} {
    set name [$master getName]
    if {![dict exists $::repeaters $name]} {
        set cell [get_lib_cells -quiet */$name]
        dict set ::repeaters $name [expr {$cell ne ""
            && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $::repeaters $name]
}

# Fill, taps and end caps are not counted as standard-cell area.
proc is_filler {master} {
    return [expr {[string match CORE_SPACER* [$master getType]]
                  || [string match CORE_WELLTAP* [$master getType]]
                  || [string match ENDCAP* [$master getType]]
                  || [regexp {fill|decap|tap} [$master getName]]}]
}

set settings {}
if {[file exists $config]} {
    set handle [open $config]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
}

# ============================================================================
# Outline
# ============================================================================

# The utilization is that of the floorplan netlist over the core less every
# macro with its 10 um halo, as the core was sized. Tie cells count as placed
# in that netlist, one for each load after the floorplan's tie repair. The
# sizing step counts a tie once per load for the same reason, so the two
# areas must agree.
proc utilization {target_block} {
    set area   [[$target_block getCoreArea] area]
    set cells  0.0
    set ties   0.0
    set macros 0.0
    foreach inst [$target_block getInsts] {
        set master [$inst getMaster]
        set width  [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {[$master isBlock]} {
            set macros [expr {$macros + ($width + 20.0) * ($height + 20.0)}]
        } elseif {![is_filler $master]} {
            set cells [expr {$cells + $width * $height}]
        }
        if {[string match *tie* [$master getName]]} {
            set ties [expr {$ties + $width * $height}]
        }
    }
    return [list [expr {100.0 * $cells / ($area / $::dbu / $::dbu - $macros)}] $cells $ties]
}

check utilization {
    if {![file exists $plan]} {
        error "missing $plan"
    }
    if {![file exists $sizing]} {
        error "missing $sizing"
    }
    set handle [open $sizing]
    set sized  [read $handle]
    close $handle
    if {![regexp -line {^standard cells\s+([0-9.]+) um2} $sized -> sized_cells]} {
        error "no standard-cell area in $sizing"
    }
    set plan_db [odb::dbDatabase_create]
    odb::read_db $plan_db $plan
    lassign [utilization [[$plan_db getChip] getBlock]] at_plan cells ties
    set placed [lindex [utilization $block] 0]
    set agree  [expr {abs($cells - $sized_cells) <= 1.0}]
    set status [expr {abs($at_plan - 52.0) <= 3.0 && $agree ? "PASS" : "FAIL"}]
    record $status utilization [format "%.2f %% at floorplan (52 +- 3) from %.0f um2 of cells (%.0f sized, to agree within 1 um2), %.0f um2 of them ties, %.2f %% in this database" \
                                    $at_plan $cells $sized_cells $ties $placed]
}

check "aspect ratio" {
    set ratio  [expr {$core_width / $core_height}]
    set status [expr {abs($ratio - 1.6) <= 0.05 ? "PASS" : "FAIL"}]
    record $status "aspect ratio" [format "core %.2f x %.2f um, %.3f (1.6 +- 0.05)" $core_width $core_height $ratio]
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x64* $master]
        && [regexp {bank\\?\[?([0-5])} [$inst getName] -> index]} {
        dict set macros bank$index $inst
    } elseif {[string match RM_IHPSG13_1P_256x16* $master]} {
        dict set macros equiv $inst
    } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
        dict set macros stats $inst
    }
}

# Positions are in core microns. The site grid moves x by up to 0.48 um and
# the row grid y by up to 3.78 um.
proc box {name} {
    set bbox [[dict get $::macros $name] getBBox]
    return [list [expr {[um [$bbox xMin]] - $::core_x}] [expr {[um [$bbox yMin]] - $::core_y}] \
                 [expr {[um [$bbox xMax]] - $::core_x}] [expr {[um [$bbox yMax]] - $::core_y}]]
}

set rows {
    "south row"   bank0 bank1 MX 60.0
    "spine lower" bank2 bank3 R0 60.0
    "spine upper" bank4 bank5 MX 60.0
    "north row"   equiv stats R0 20.0
}
set east_end [expr {$core_width - 11.0}]

foreach {row west east orient gap} $rows {
    check $row {
        foreach name [list $west $east] {
            if {![dict exists $macros $name]} {
                error "no $name macro"
            }
        }
        lassign [box $west] west_x0 west_y0 west_x1 west_y1
        lassign [box $east] east_x0 east_y0 east_x1 east_y1
        set problems {}
        foreach name [list $west $east] {
            set actual [[dict get $macros $name] getOrient]
            if {$actual ne $orient} {
                lappend problems "$name is $actual"
            }
        }
        if {abs($west_y0 - $east_y0) > 0.01} {
            lappend problems "y differs"
        }
        set actual_gap [expr {$east_x0 - $west_x1}]
        if {abs($actual_gap - $gap) > 0.5} {
            lappend problems [format "gap %.2f um" $actual_gap]
        }
        if {abs($east_x1 - $east_end) > 0.5} {
            lappend problems [format "east end %.2f, planned %.2f" $east_x1 $east_end]
        }
        set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
        set text [format "%s %s then %s %s at y %.2f, gap %.2f um (%.0f), east end %.2f" \
                      $west [[dict get $macros $west] getOrient] $east [[dict get $macros $east] getOrient] \
                      $west_y0 $actual_gap $gap $east_x1]
        if {[llength $problems] > 0} {
            append text ", off plan: " [join $problems ", "]
        }
        record $status $row $text
    }
}

check "row order" {
    set bottoms {}
    foreach name {bank0 bank2 bank4 equiv} {
        lappend bottoms [lindex [box $name] 1]
    }
    set spine_step [expr {[lindex [box bank4] 1] - [lindex [box bank2] 3]}]
    set ordered [expr {[lsort -real $bottoms] eq $bottoms}]
    # Back to back, with the NWells of the two rows at least 1.8 um apart
    # (rule NW.b1 of the kit's deck) and no room for another row between.
    set status  [expr {$ordered && $spine_step >= 1.8 && $spine_step < 1.8 + 3.78 ? "PASS" : "FAIL"}]
    record $status "row order" [format "south, spine lower, spine upper, north at y %s, spine rows %.2f um apart" \
                                    [join [lmap y $bottoms {format %.2f $y}] " < "] $spine_step]
}

# The south row keeps 10 um to the core's lower edge and the north row 10 um
# to its upper edge. The bands between the rows and the spine share the rest
# of the height in the plan's proportion (330 um south to 179.7 um north).
check "band heights" {
    set south_top  [expr {[lindex [box bank0] 3] + 10.0}]
    set south_high [expr {[lindex [box bank2] 1] - 10.0 - $south_top}]
    set north_high [expr {[lindex [box equiv] 1] - 10.0 - ([lindex [box bank4] 3] + 10.0)}]
    set share      [expr {($south_high + $north_high) * 330.0 / (330.0 + 179.7)}]
    set north_top  [expr {$core_height - 10.0 - [lindex [box stats] 3]}]
    set problems {}
    if {abs([lindex [box bank0] 1] - 10.0) >= 3.78} {
        lappend problems [format "south row at y %.2f" [lindex [box bank0] 1]]
    }
    if {abs($north_top) >= 3.78} {
        lappend problems [format "north row %.2f um off its edge" $north_top]
    }
    if {abs($south_high - $share) >= 3.78} {
        lappend problems [format "south band %.2f um, share %.2f um" $south_high $share]
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    set text [format "south band %.2f um, north band %.2f um (south share %.2f um), rows %.2f and %.2f um from the edges" \
                  $south_high $north_high $share [lindex [box bank0] 1] [expr {$north_top + 10.0}]]
    if {[llength $problems] > 0} {
        append text ", off plan: " [join $problems ", "]
    }
    record $status "band heights" $text
}

check "macros legal" {
    set problems {}
    set grid [$tech getManufacturingGrid]
    set names [dict keys $macros]
    if {[llength $names] != 8} {
        lappend problems "[llength $names] of 8 macros found"
    }
    foreach name $names {
        set inst [dict get $macros $name]
        lassign [box $name] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        set bbox [$inst getBBox]
        if {[$bbox xMin] % $grid != 0 || [$bbox yMin] % $grid != 0} {
            lappend problems "$name off the manufacturing grid"
        }
        if {$x0 < 0.0 || $y0 < 0.0 || $x1 > $core_width || $y1 > $core_height} {
            lappend problems "$name outside the core"
        }
    }
    foreach first $names {
        foreach second $names {
            if {[string compare $first $second] >= 0} {
                continue
            }
            lassign [box $first] ax0 ay0 ax1 ay1
            lassign [box $second] bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend problems "$first overlaps $second"
            }
        }
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    record $status "macros legal" [expr {$status eq "PASS"
        ? "[llength $names] macros fixed on the manufacturing grid inside the core, none overlapping"
        : [join $problems ", "]}]
}

check "keep-out" {
    set halo_setting [expr {[dict exists $settings MACRO_PLACE_HALO] ? [dict get $settings MACRO_PLACE_HALO] : "unset"}]
    set halo [expr {round(10.0 * $dbu)}]
    set keep_outs {}
    dict for {name inst} $macros {
        set bbox [$inst getBBox]
        lappend keep_outs [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                                [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }
    set inside {}
    set checked 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        incr checked
        set bbox [$inst getBBox]
        set x0 [$bbox xMin]
        set y0 [$bbox yMin]
        set x1 [$bbox xMax]
        set y1 [$bbox yMax]
        foreach area $keep_outs {
            lassign $area kx0 ky0 kx1 ky1
            if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    set status [expr {[llength $inside] == 0 && $halo_setting eq "10 10" ? "PASS" : "FAIL"}]
    set text [format "%d of %d placed cells within 10 um of a macro, MACRO_PLACE_HALO %s" \
                  [llength $inside] $checked $halo_setting]
    if {[llength $inside] > 0} {
        append text ", first " [join [lrange $inside 0 4] ", "]
    }
    record $status "keep-out" $text
}

# ============================================================================
# Pins
# ============================================================================

set sides {
    west  {cam* pt_in*}
    east  {pt_out*}
    north {obj_* csr_*}
    south {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in* scan_out*}
}

proc planned_side {name} {
    foreach {side patterns} $::sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        return ""
    }
    return [[lindex $pins 0] getBBox]
}

check "pin sides" {
    set problems {}
    set counts {west 0 east 0 north 0 south 0}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set want [planned_side $name]
        set pin  [pin_box $bterm]
        if {$want eq ""} {
            lappend problems "$name has no planned side"
            continue
        }
        if {$pin eq ""} {
            lappend problems "$name not placed"
            continue
        }
        if {[$pin xMin] == [$die xMin]} {
            set side west
        } elseif {[$pin xMax] == [$die xMax]} {
            set side east
        } elseif {[$pin yMax] == [$die yMax]} {
            set side north
        } elseif {[$pin yMin] == [$die yMin]} {
            set side south
        } else {
            set side inside
        }
        if {$side ne $want} {
            lappend problems "$name on $side"
        } else {
            dict incr counts $side
        }
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    set text [join [lmap {side count} $counts {format "%d %s" $count $side}] ", "]
    if {[llength $problems] > 0} {
        append text ", [llength $problems] misplaced: " [join [lrange $problems 0 4] ", "]
    }
    record $status "pin sides" $text
}

# Ranges follow the macro rows and their halos, and apply to pin centres,
# as the pin placer's regions do. The north pins stay west of
# the north row, pt_out in the north band's opening, core_clk in the gap
# between banks 0 and 1, and the other south pins below the west block.
check "pin ranges" {
    set north_end [expr {$core_x + [lindex [box equiv] 0] - 10.0}]
    set band_low  [expr {$core_y + [lindex [box bank4] 3] + 10.0}]
    set band_high [expr {$core_y + [lindex [box equiv] 1] - 10.0}]
    set gap_low   [expr {$core_x + [lindex [box bank0] 2] + 10.0}]
    set gap_high  [expr {$core_x + [lindex [box bank1] 0] - 10.0}]
    set west_end  [expr {$core_x + [lindex [box bank0] 0] - 10.0}]
    set north_max 0.0
    set east_low  1e9
    set east_high 0.0
    set south_max 0.0
    set clock_x   ""
    set problems {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pin  [pin_box $bterm]
        if {$pin eq "" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2.0}]
        set y [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2.0}]
        if {[string match obj_* $name] || [string match csr_* $name]} {
            set north_max [expr {max($north_max, $x)}]
        } elseif {[string match pt_out* $name]} {
            set east_low  [expr {min($east_low, $y)}]
            set east_high [expr {max($east_high, $y)}]
        } elseif {$name eq "core_clk"} {
            set clock_x $x
        } elseif {[planned_side $name] eq "south"} {
            set south_max [expr {max($south_max, $x)}]
        }
    }
    if {$north_max > $north_end} {
        lappend problems "north pins reach x $north_max"
    }
    if {$east_low < $band_low || $east_high > $band_high} {
        lappend problems "pt_out outside the north band"
    }
    if {$clock_x eq "" || $clock_x < $gap_low || $clock_x > $gap_high} {
        lappend problems "core_clk outside the bank gap"
    }
    if {$south_max > $west_end} {
        lappend problems "south pins reach x $south_max"
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    set text [format "obj/csr end at x %.2f (limit %.2f), pt_out y %.2f to %.2f (band %.2f to %.2f), core_clk at x %s (gap %.2f to %.2f), other south pins end at x %.2f (limit %.2f)" \
                  $north_max $north_end $east_low $east_high $band_low $band_high \
                  [expr {$clock_x eq "" ? "none" : [format %.2f $clock_x]}] $gap_low $gap_high $south_max $west_end]
    if {[llength $problems] > 0} {
        append text ", off plan: " [join $problems ", "]
    }
    record $status "pin ranges" $text
}

# ============================================================================
# Routing layers
# ============================================================================

check "routing layers" {
    set problems {}
    set layers   {}
    foreach {name want} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
        set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
        if {$value ne $want} {
            lappend problems "$name is $value"
        }
        lappend layers $value
    }
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    set highest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set level [[$shape getTechLayer] getRoutingLevel]
                set highest [expr {max($highest, $level)}]
                if {$level > $top_level} {
                    lappend problems "[$bterm getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    set router [$block getMaxRoutingLayer]
    if {$router > $top_level} {
        lappend problems "router limit at level $router"
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    set text [format "config %s to %s, highest signal pin on Metal%d, router limit level %d" \
                  {*}$layers $highest $router]
    if {[llength $problems] > 0} {
        append text ", off limits: " [join [lrange $problems 0 4] ", "]
    }
    record $status "routing layers" $text
}

# ============================================================================
# Power
# ============================================================================

# The block's supply pins are the TopMetal1 straps, and TopMetal2 is left to
# the chip.
check "supply pins" {
    set problems {}
    set layers   {}
    set shapes   0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend problems "no $name net"
            continue
        }
        set found {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    dict set found [[$shape getTechLayer] getName] 1
                }
            }
        }
        if {[dict keys $found] ne "TopMetal1"} {
            lappend problems "$name pins on [expr {[dict size $found] ? [join [dict keys $found] /] : "no layer"}]"
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                    incr shapes
                }
            }
        }
        lappend layers "$name [join [dict keys $found] /]"
    }
    if {$shapes > 0} {
        lappend problems "$shapes supply shapes on TopMetal2"
    }
    set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    set text "pins [join $layers ", "], $shapes shapes on TopMetal2"
    if {[llength $problems] > 0} {
        append text ", off plan: " [join $problems ", "]
    }
    record $status "supply pins" $text
}

# Every power pin of every cell and macro is on VDD and every ground pin on VSS.
check "supply connections" {
    set pins 0
    set wrong {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net  [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set status [expr {$pins > 0 && [llength $wrong] == 0 ? "PASS" : "FAIL"}]
    set text "[expr {$pins - [llength $wrong]}] of $pins supply pins on VDD or VSS"
    if {[llength $wrong] > 0} {
        append text ", first " [join [lrange $wrong 0 4] ", "]
    }
    record $status "supply connections" $text
}

# The power grid rule of OpenROAD: every shape and every cell of the net
# joins the supply pins.
foreach name {VDD VSS} {
    check "grid $name" {
        if {[catch {check_power_grid -net $name} message]} {
            if {![string match *PSM-0069* $message]} {
                error $message
            }
            record FAIL "grid $name" "check_power_grid finds unconnected shapes or cells (PSM-0069)"
        } else {
            record PASS "grid $name" "check_power_grid finds every shape and cell connected"
        }
    }
}

# ============================================================================
# Scan enable
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The enable may reach a flop through the port buffer and repair buffers,
# never through an inverter.
proc from_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            return 0
        }
        set source ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set source [$iterm getNet]
            }
        }
        if {$source eq "" || $source eq "NULL"} {
            return 0
        }
        set net $source
    }
    return 0
}

check "scan enable" {
    set flops   0
    set enabled 0
    set reached {}
    set first   {}
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        incr flops
        set net [$enable getNet]
        set ok 0
        if {$net ne "NULL"} {
            if {![dict exists $reached $net]} {
                dict set reached $net [from_port $net scan_en]
            }
            set ok [dict get $reached $net]
        }
        incr enabled $ok
        if {!$ok && [llength $first] < 5} {
            lappend first [$inst getName]
        }
    }
    set status [expr {$flops > 0 && $enabled == $flops ? "PASS" : "FAIL"}]
    set text "$enabled of $flops scan flops take their enable from scan_en"
    if {[llength $first] > 0} {
        append text ", first off " [join $first ", "]
    }
    record $status "scan enable" $text
}

# ============================================================================
# Scan chains
# ============================================================================

proc pin_net {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return "NULL"
    }
    return [$iterm getNet]
}

# A chain is walked back from its scan_out port through scan flops, buffers,
# inverters and lockup latches to its scan_in port. It returns the flops in
# order, or "open" when scan_out is not driven through any scan flop.
proc trace_chain {index} {
    set port [$::block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "no scan_out\[$index\] port"
    }
    set net   [$port getNet]
    set flops {}
    while {1} {
        if {$net eq "NULL"} {
            error "chain $index ends on an unconnected pin"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$index\]"} {
                    return $flops
                }
            }
            if {[llength $flops] == 0} {
                return open
            }
            error "chain $index ends at net [$net getName]"
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            if {[dict exists $::chained [$inst getName]]} {
                error "[$inst getName] sits in two chains"
            }
            dict set ::chained [$inst getName] $index
            lappend flops [$inst getName]
            set net [pin_net $inst SCD]
        } elseif {[is_repeater $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } elseif {[regexp {^sg13g2_dl[hl]} [$master getName]]} {
            lappend flops "lockup:[$inst getName]"
            set net [pin_net $inst D]
        } elseif {[llength $flops] == 0} {
            return open
        } else {
            error "chain $index broken at [$inst getName] ([$master getName])"
        }
    }
}

# The clock of a flop is traced back through gates and repeaters to its port.
proc clock_root {net} {
    if {$net eq "NULL"} {
        return ""
    }
    if {[dict exists $::clock_roots $net]} {
        return [dict get $::clock_roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set source [$inst findITerm $pin]
                if {$source ne "NULL"} {
                    set root [clock_root [$source getNet]]
                    break
                }
            }
        }
    }
    dict set ::clock_roots $net $root
    return $root
}
set clock_roots {}

# Walked from scan_in, each change of clock must pass a lockup latch, and the
# last flop must not be a synchronizer's first stage.
proc chain_faults {index elements} {
    set faults {}
    set order  [lreverse $elements]
    set last   [lindex [lsearch -all -inline -not -glob $order lockup:*] end]
    if {[string match *stage1_reg $last]} {
        lappend faults "chain $index ends on $last"
    }
    set domain  ""
    set latched 0
    foreach element $order {
        if {[string match lockup:* $element]} {
            set latched 1
            continue
        }
        set inst [$::block findInst $element]
        set here [clock_root [pin_net $inst CLK]]
        if {$domain ne "" && $here ne $domain && !$latched} {
            lappend faults "chain $index passes from $domain to $here at $element without a lockup latch"
        }
        set domain  $here
        set latched 0
    }
    return $faults
}

check "scan chains" {
    set chained {}
    set lengths {}
    set faults  {}
    set latches 0
    set open 0
    set broken {}
    for {set index 0} {$index < 8} {incr index} {
        if {[catch {trace_chain $index} flops]} {
            lappend broken $flops
            lappend lengths 0
        } elseif {$flops eq "open"} {
            incr open
            lappend lengths 0
        } else {
            lappend lengths [llength [lsearch -all -inline -not -glob $flops lockup:*]]
            incr latches [llength [lsearch -all -glob $flops lockup:*]]
            lappend faults {*}[chain_faults $index $flops]
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }

    if {[llength $broken] > 0} {
        record FAIL "scan chains" "[llength $broken] of 8 chains broken: [join $broken ", "]"
    } elseif {$open == 8} {
        puts "SKIP scan chains: not stitched"
        lappend outcomes SKIP "scan chains"
    } elseif {$open > 0} {
        record FAIL "scan chains" "$open of 8 chains not stitched, lengths [join $lengths /]"
    } else {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        set total    [tcl::mathop::+ {*}$lengths]

        # Near-equal allows 2 % of the mean length, at least two flops, for the
        # remainder of the division and the lockup latch of the fabric domain.
        set spread   [expr {max(2, 0.02 * $total / 8.0)}]
        set problems {}
        if {$longest - $shortest > $spread} {
            lappend problems "spread $longest - $shortest above [format %.0f $spread]"
        }
        if {$total != $scan_flops} {
            lappend problems "$total of $scan_flops scan flops chained"
        }
        lappend problems {*}$faults
        set status [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
        set text "8 chains of [join $lengths /] flops, $total of $scan_flops scan flops, $latches lockup latches"
        if {[llength $problems] > 0} {
            append text ", off target: " [join $problems ", "]
        }
        record $status "scan chains" $text
    }
}

# ============================================================================
# Result
# ============================================================================

set failed  {}
set skipped {}
set passed  0
foreach {status item} $outcomes {
    switch $status {
        PASS    { incr passed }
        FAIL    { lappend failed $item }
        default { lappend skipped $item }
    }
}
set total [expr {[llength $outcomes] / 2}]
puts ""
if {[llength $failed] > 0} {
    set text "FAIL check_floorplan: [llength $failed] of $total items failed ([join $failed ", "])"
    if {[llength $skipped] > 0} {
        append text ", open: [join $skipped ", "]"
    }
    puts $text
    exit 1
}
if {[llength $skipped] > 0} {
    puts "OPEN check_floorplan: $passed of $total items pass, open: [join $skipped ", "]"
    exit 2
}
puts "PASS check_floorplan: all $total items pass"
