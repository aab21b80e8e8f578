# ============================================================================
# clock_trunk.tcl              Clock trunks and region hubs before the tree
# ============================================================================

# The macro rows split the registers into three regions: the west block, the
# south band and the north band. Each clock gets a trunk of buffers placed
# here, from its pin to one hub buffer per region, and the tree builder then
# makes only the leaf trees below the hubs and the clock gates (its list of
# nets is set at the end). The trunks are balanced later, on the built tree,
# by clock_balance.tcl.

source [file join [file dirname [info script]] clock_regions.tcl]
set ::buffer    [[ord::get_db] findMaster sg13g2_buf_16]
set ::gate_master sg13g2_slgcp_1
set gate_master $::gate_master

# Longest trunk wire between two buffers, in um
set ::trunk_step 400

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc add_buffer {name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::buffer $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# A run of buffers from (x0,y0) to (x1,y1), first along x then along y, none
# further than the trunk step from the last.
proc add_run {prefix input points} {
    set net   $input
    set index 0
    set step  [expr {$::trunk_step * $::dbu}]
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
        set count  [expr {max(1, int(ceil($length / double($step))))}]
        for {set i 1} {$i <= $count} {incr i} {
            set fraction [expr {$i / double($count)}]
            set bx [expr {$x + ($x1 - $x) * $fraction}]
            set by [expr {$y + ($y1 - $y) * $fraction}]
            set net [add_buffer "${prefix}_$index" $net $bx $by]
            incr index
        }
        set x $x1
        set y $y1
    }
    return $net
}

proc sink_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The tree builder moves the driver of each net on its list to the root of
# that net's tree, near the centre of its sinks. A clock gate therefore ends
# up among its registers, whatever else it clocks: on run full-6 the gate
# u_label.u_fetch.u_gate_control, placed beside the statistics SRAM in the
# north band, moved to its twelve registers in the south band (y 469 um)
# after it had been given to the north hub. The north hub's tree then
# spanned y 469 to 1,319 um, and the builder moved the hub itself to the
# middle of that span, in the spine channel (1,303, 892 um): the north
# band's west half, bank4's clock among it, was clocked through the channel
# around bank4, 0.46 ns later than the east half. A gate with registers is
# therefore moved to their centre here, before it is given to a region.
proc register_centre {gate} {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        return ""
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gclk getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master getName] eq $::gate_master} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set ::gates_moved 0
proc region_sinks {net} {
    set sinks {west {} south {} north {}}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] getName] eq $::gate_master} {
            set centre [register_centre $inst]
            if {$centre ne "" && [clock_region {*}$centre] ne [clock_region $x $y]} {
                lassign $centre x y
                $inst setLocation $x $y
                incr ::gates_moved
            }
        }
        dict lappend sinks [clock_region $x $y] $iterm
    }
    return $sinks
}

# Registers that no clock gate drives are grouped like the gated ones (at
# most 16, by gate_split of gate_clone.tcl) behind one leaf buffer each, so
# that every register sits the same number of stages below its hub.
set ::leaf_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::leaf_nets   {}
proc add_leaves {sinks prefix} {
    set block [ord::get_db_block]
    set kept    {}
    set members {}
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
            lappend kept $iterm
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend members [list $x $y $iterm]
        }
    }
    if {[llength $members] == 0} {
        return $kept
    }
    set index 0
    foreach group [gate_split $members 16] {
        set leaf [odb::dbInst_create $block $::leaf_master "clkleaf_${prefix}_$index"]
        set net  [odb::dbNet_create $block "clkleaf_${prefix}_${index}_net"]
        $net setSigType CLOCK
        [$leaf findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        lappend kept [$leaf findITerm A]
        lappend ::leaf_nets $net
        incr index
    }
    return $kept
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# core_clk: pin, junction in the south band, three hubs
# ----------------------------------------------------------------------------

# The pin lies under the channel between the south banks. The trunk runs up
# that channel to a junction in the south band, from where one branch goes
# on through the spine channel to the north band and one runs west.
set clock_net [$block findNet core_clk]
set sinks     [region_sinks $clock_net]
set pin_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set junction_y [expr {($::south_top + $::spine_bottom) / 2}]

set root_net [add_buffer clktrunk_core_root $clock_net $::gap_x [expr {[$pin_box yMax] + 5 * $::dbu}]]
set junction [add_run clktrunk_core_up $root_net \
    [list [list $::gap_x [expr {[$pin_box yMax] + 5 * $::dbu}]] [list $::gap_x $junction_y]]]

utl::info FLW 983 "$::gates_moved clock gates moved to their registers' region"

set hubs {}
foreach region {south north west} {
    set members [dict get $sinks $region]
    if {[llength $members] == 0} continue
    lassign [sink_centre $members] hub_x hub_y
    switch $region {
        south {
            set points [list [list $::gap_x $junction_y] [list $hub_x $junction_y] [list $hub_x $hub_y]]
        }
        north {
            set north_y [expr {($::spine_top + $::north_top) / 2}]
            set points [list [list $::gap_x $junction_y] [list $::gap_x $north_y] \
                             [list $hub_x $north_y] [list $hub_x $hub_y]]
        }
        west {
            set points [list [list $::gap_x $junction_y] [list $hub_x $junction_y] [list $hub_x $hub_y]]
        }
    }
    set members   [add_leaves $members core_$region]
    # Each branch starts with a buffer at the junction, so that the
    # junction net stays short (run full-4: 1,100 um and 0.39 ns of wire
    # to the first buffers of three branches 600 um apart).
    set start     [add_buffer clktrunk_core_${region}_start $junction $::gap_x $junction_y]
    set hub_input [add_run clktrunk_core_$region $start $points]
    set hub_net   [add_buffer clkhub_core_$region $hub_input $hub_x $hub_y]
    move_sinks $members $hub_net
    lappend hubs $hub_net
    utl::info FLW 980 [format "core_clk %s hub at (%.1f, %.1f) um, %d sinks" $region \
        [expr {$hub_x / double($::dbu)}] [expr {$hub_y / double($::dbu)}] [llength $members]]
}

# ----------------------------------------------------------------------------
# fabric_clk: one hub at the centre of its sinks
# ----------------------------------------------------------------------------

set fabric_net [$block findNet fabric_clk]
set members    {}
foreach iterm [$fabric_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend members $iterm
    }
}
set pin_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [sink_centre $members] hub_x hub_y
set members [add_leaves $members fabric]
set root_net [add_buffer clktrunk_fabric_root $fabric_net $pin_x [expr {[$pin_box yMax] + 5 * $::dbu}]]
set hub_input [add_run clktrunk_fabric $root_net \
    [list [list $pin_x [expr {[$pin_box yMax] + 5 * $::dbu}]] [list $pin_x $hub_y] [list $hub_x $hub_y]]]
set hub_net [add_buffer clkhub_fabric $hub_input $hub_x $hub_y]
move_sinks $members $hub_net
lappend hubs $hub_net
utl::info FLW 981 [format "fabric_clk hub at (%.1f, %.1f) um, %d sinks" \
    [expr {$hub_x / double($::dbu)}] [expr {$hub_y / double($::dbu)}] [llength $members]]

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------

# The hub nets and every clock gate's output net, nested gates included. The
# trunk nets stay off the list, so that the builder leaves them alone.
set tree_nets [concat $hubs $::leaf_nets]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
        lappend tree_nets $gclk
    }
}
set names [lmap net $tree_nets {$net getName}]
utl::info FLW 982 "[llength $names] nets for the tree builder"

global_connect
detailed_placement
estimate_parasitics -placement

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $names " "]]
