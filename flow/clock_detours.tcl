# ============================================================================
# clock_detours.tcl            Clock nets that the global router sent round
# ============================================================================

# The router rips up nets that cross overflowing gcells and sends them the
# cheapest way round; a net that has left the congested area is not moved
# back once the congestion has cleared. In run full-7 the north trunk's
# segment through the spine channel, clktrunk_core_north_0_net (1,309, 752)
# to (1,306, 1,111) um, came out of the global route round the west end of
# the spine, with guides from x 446 um to 1,325 um and y 749 um to 1,274 um;
# once routed it took 0.70 ns (0.145 ns straight in run full-6) and made the
# north band 0.59 ns late. 107 nets crossed the channel's middle on that
# route against 115 in run full-6, so the channel had room for it.
#
# check_clock_detours measures each clock net's global route by its guides
# and reroutes the nets that run far beyond their pins' half perimeter, in
# an incremental global route on the usage of all other nets. A clock net
# that is still more than 300 um longer than its half perimeter after that
# stops the flow. On the platform's clock wire values (2.49 ohm and
# 0.145 fF per um) 300 um of extra wire is 0.75 kohm and 43 fF, about 16 ps
# of Elmore delay of its own and some 10 ps more at a buf_16, a twentieth of
# the 0.5 ns register spread target; run full-7's detour, which stopped the
# flow at first, added 0.55 ns. A shorter detour left after the reroute is
# reported, and the clock-tree check of the routed design measures it. Run
# full-17's trunks through the spine channel (clktrunk_core_north_start_net,
# 547 um for 344 um) and past the west end of the spine rows
# (clktrunk_fabric_1_net, 518 um for 340 um) stayed 203 and 178 um long
# after the reroute.

# Length of a net's global route: each guide box counts its long side less
# its short side, so that a box of one gcell (a via) counts nothing.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set w [expr {[$box xMax] - [$box xMin]}]
        set h [expr {[$box yMax] - [$box yMin]}]
        incr length [expr {abs($w - $h)}]
    }
    return $length
}

proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# A net is detoured when its route exceeds its half perimeter by more than
# 100 um and by more than half (two-pin nets: trunk segments, hubs, leaf
# buffers) or by more than twice (nets of more pins, whose tree legitimately
# exceeds the half perimeter).
proc clock_detours {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        set span  [pin_span $net]
        set route [guide_length $net]
        set ratio [expr {$pins == 2 ? 1.5 : 3.0}]
        if {$route - $span > 100 * $dbu && $route > $ratio * $span} {
            lappend found [list $net [expr {$span / double($dbu)}] [expr {$route / double($dbu)}]]
        }
    }
    return $found
}

proc remake_net {net} {
    set block  [ord::get_db_block]
    set name   [$net getName]
    set type   [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set new [odb::dbNet_create $block $name]
    $new setSigType $type
    foreach iterm $iterms {
        $iterm connect $new
    }
    foreach bterm $bterms {
        $bterm connect $new
    }
    return $new
}

proc check_clock_detours {stage} {
    set detours [clock_detours]
    foreach entry $detours {
        lassign $entry net span route
        utl::info FLW 942 [format "%s: clock net %s routed %.0f um for a half perimeter of %.0f um" \
            $stage [$net getName] $route $span]
    }
    if {[llength $detours] == 0} {
        utl::info FLW 943 "$stage: no clock net detoured"
        return
    }
    # The incremental route reroutes a net only when its pins have moved, so
    # each detoured net is made anew, under its own name, with its pins.
    global_route -start_incremental
    set names {}
    foreach entry $detours {
        lappend names [[lindex $entry 0] getName]
        remake_net [lindex $entry 0]
    }
    global_route -end_incremental
    set left [clock_detours]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        utl::info FLW 944 [format "%s: clock net %s rerouted, %.0f um for a half perimeter of %.0f um" \
            $stage $name [expr {[guide_length $net] / double($dbu)}] [expr {[pin_span $net] / double($dbu)}]]
    }
    set stop {}
    foreach entry $left {
        lassign $entry net span route
        if {$route - $span > 300} {
            lappend stop [$net getName]
        } else {
            utl::warn FLW 946 [format "%s: clock net %s still %.0f um over its half perimeter of %.0f um, under the 300 um limit" \
                $stage [$net getName] [expr {$route - $span}] $span]
        }
    }
    if {[llength $stop] > 0} {
        utl::error FLW 945 "$stage: [llength $stop] clock nets still more than 300 um detoured after rerouting: [lrange $stop 0 9]"
    }
}
