# ============================================================================
# clock_outliers.tcl           Delay for early clock roots after routing
# ============================================================================

# A clock gate clone placed far out for one register can hang high in the
# tree, and the tree step's single buffer did not always make up the levels
# it lacks: in run full-8 l_line_product[13] was clocked 0.34 ns before the
# west band's mean once routed, alone setting the core_clk register spread
# at 0.511 ns. On the extracted wires, each root (clock gate or leaf buffer)
# whose earliest register comes more than the budget before the latest
# core_clk register gets buffers in series at its clock input, one for each
# step of the shortfall, at most three. Sourced by the repair round inside
# its incremental global route, before the setup repair.

proc early_roots {budget} {
    set earliest {}
    set latest   ""
    set lowest   ""
    foreach cell [all_registers -edge_triggered -clock core_clk] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
        if {$lowest eq "" || $arrival < $lowest} {
            set lowest $arrival
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set name [$driver getName]
        if {![dict exists $earliest $name] || $arrival < [lindex [dict get $earliest $name] 0]} {
            dict set earliest $name [list $arrival $driver]
        }
    }
    if {$latest eq ""} {
        utl::error FLW 948 "no core_clk registers found for the clock outlier pass"
    }

    set ::early_range [list $lowest $latest [expr {$latest - $budget}]]
    set found {}
    dict for {name entry} $earliest {
        lassign $entry arrival driver
        if {$arrival < $latest - $budget} {
            lappend found [list $name $arrival $driver]
        }
    }

    # Outliers are a few roots. Many early roots mean a tree out of balance
    # (run full-6r3b's tree gave 1,792 at this budget), which delay at the
    # roots must not paper over.
    if {[llength $found] > 50} {
        utl::warn FLW 964 "[llength $found] early clock roots, too many for outliers: none is delayed"
        return {}
    }
    return $found
}

proc pad_early_roots {budget step tag} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set found  [early_roots $budget]
    lassign $::early_range lowest latest floor

    set roots   0
    set buffers 0
    foreach entry $found {
        lassign $entry name arrival driver
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} continue
        set count [expr {min(3, int(ceil(($floor - $arrival) / $step)))}]
        lassign [$driver getLocation] x y
        set rule [[$input getNet] getNonDefaultRule]
        for {set index 0} {$index < $count} {incr index} {
            set buffer_name "${tag}_clkpad_$buffers"
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set net    [odb::dbNet_create $block "${buffer_name}_net"]
            $net setSigType CLOCK
            if {$rule ne "NULL"} {
                $net setNonDefaultRule $rule
            }
            [$buffer findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $net
            [$buffer findITerm X] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffers
        }
        incr roots
        utl::info FLW 949 [format "%s: earliest register at %.3f ns, %d buffers" $name $arrival $count]
    }
    utl::info FLW 953 [format "core_clk registers %.3f to %.3f ns: %d roots before %.3f ns given %d buffers" \
                           $lowest $latest $roots $floor $buffers]
}
