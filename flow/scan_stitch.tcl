# ============================================================================
# scan_stitch.tcl              Eight scan chains ordered by placement
# ============================================================================

# The placed scan flops are split into eight regions of equal count (four
# columns, each cut in two) and each region becomes one chain, walked in
# horizontal strips that alternate direction. Within a chain the fabric_clk
# flops come first, and the chain passes to the core_clk flops through a
# lockup latch. execute_dft_plan is not used because it inserts no lockup
# latch.
set block   [ord::get_db_block]
set chains  8
set columns 4
set lockup  [[ord::get_db] findMaster sg13g2_dllrq_1]
set tiehi   [[ord::get_db] findMaster sg13g2_tiehi]
set tie_pin L_HI

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# The clock is traced back through clock gates and repeaters to its port.
proc clock_root {net} {
    if {[dict exists $::roots $net]} {
        return [dict get $::roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set source [$inst findITerm CLK]
            if {$source eq "NULL"} {
                set source [$inst findITerm A]
            }
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                set root [clock_root [$source getNet]]
            }
        }
    }
    dict set ::roots $net $root
    return $root
}

set ::roots {}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk fabric_clk}} {
        utl::error FLW 950 "[$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $domain]
}

# ----------------------------------------------------------------------------
# Regions of equal count
# ----------------------------------------------------------------------------

proc cut {items count index} {
    set sorted [lsort -integer -index $index $items]
    set parts {}
    set total [llength $sorted]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $sorted $first $last]
    }
    return $parts
}

set regions {}
foreach column [cut $flops $columns 1] {
    lappend regions {*}[cut $column [expr {$chains / $columns}] 2]
}

# ----------------------------------------------------------------------------
# Order within a region
# ----------------------------------------------------------------------------

# The strip height gives each strip about four flops of the region's pitch.
proc serpentine {items} {
    if {[llength $items] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set area  [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y_min + 1.0))}]
    set strip [expr {max(1, int(4.0 * sqrt($area / [llength $items])))}]
    set keyed {}
    foreach item $items {
        set row [expr {([lindex $item 2] - $y_min) / $strip}]
        set x   [lindex $item 1]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port as well as the second stage.
proc is_first_stage {inst} {
    return [string match "*stage1_reg" [$inst getName]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set tie_net ""
set lengths {}
set latches 0
for {set index 0} {$index < $chains} {incr index} {
    set region [lindex $regions $index]
    set fabric {}
    set core   {}
    foreach item $region {
        if {[lindex $item 3] eq "fabric_clk"} {
            lappend fabric $item
        } else {
            lappend core $item
        }
    }
    set order [concat [serpentine $fabric] [serpentine $core]]
    if {[is_first_stage [lindex $order end 0]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    set previous_domain ""
    foreach item $order {
        lassign $item inst x y domain
        if {$previous_domain eq "fabric_clk" && $domain eq "core_clk"} {
            if {$tie_net eq ""} {
                set tie     [odb::dbInst_create $block $tiehi scan_lockup_tie]
                set tie_net [odb::dbNet_create $block scan_lockup_high]
                [$tie findITerm $tie_pin] connect $tie_net
                lassign [$previous_inst getLocation] tie_x tie_y
                $tie setLocation $tie_x $tie_y
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
            set latched [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm Q] connect $latched
            lassign [$previous_inst getLocation] latch_x latch_y
            $latch setLocation $latch_x $latch_y
            $latch setPlacementStatus PLACED
            set previous $latched
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_inst $inst
        set previous_domain $domain
    }

    # scan_out leaves its tie cell for the last flop's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old  [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    lappend lengths [llength $order]
}
utl::info FLW 951 "Scan chains of [join $lengths /] flops, $latches lockup latches"
