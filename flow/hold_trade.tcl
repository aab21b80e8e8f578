# ============================================================================
# hold_trade.tcl               Delay cells on paths that miss setup
# ============================================================================

# Used by the repair rounds (eco.tcl), after setup sizing, and by the
# global-route hook (grt_repair.tcl), after hold repair in both modes.

# Hold repair puts its delay cell at the driver of the net whose load needs
# it, so every other load of that net pays the delay too, and sizing never
# takes a delay cell out. In run full-6r the worst path, from camera 0's
# active register to clock gate _77158_, went through hold27697, a
# dlygate4sd3 of 0.95 ns that drove three loads, and a second delay cell of
# 0.63 ns; bank4's write data A_DIN[5] through two of 0.76 and 0.80 ns. For
# each delay or hold buffer on a path that misses setup, the cell is given a
# faster master (buf_4, buf_2, dlygate4sd1, dlygate4sd2, the first that
# serves). Moving a load off the cell to its input net served as well in a
# trial, but edits of the nets in the database left the parasitic estimator
# inconsistent (EST-0104 at the next resizer command), so only masters are
# changed.
# A change stands only where the path's setup slack rises and the hold
# slack stays at the margin or above at both corners; else it is taken
# back. Only paths within the setup limit are worked on, and a path that
# has reached it is left alone. On run full-6r's routed database with
# placement estimates, 14 of the 99 delay cells on the 48 paths within
# 0.2 ns were traded in that trial (2 loads moved, 12 cells made buf_4), and
# setup went from -0.347 to +0.147 ns with the worst hold unchanged at
# +0.012 ns.
proc trade_hold_cells {setup_limit hold_margin} {
    # The paths are read first into pin handles: a path's properties must
    # not be read once the timing has been updated by a change.
    set candidates {}
    set paths [find_timing_paths -path_delay max -group_path_count 5000 \
                   -endpoint_path_count 1 -slack_max $setup_limit]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set pins     [lmap point [get_property $path points] {get_property $point pin}]
        for {set i 0} {$i < [llength $pins] - 1} {incr i} {
            set iterm [sta::sta_to_db_pin [lindex $pins $i]]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
            if {![regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} continue
            set load [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
            if {$load eq "NULL" || $load eq ""} continue
            lappend candidates [list $iterm $load [lindex $pins $i] [lindex $pins [expr {$i + 1}]] $endpoint]
        }
    }
    utl::info FLW 952 "[llength $paths] paths within $setup_limit ns of setup, [llength $candidates] hold cells on them"
    set tried {}
    set resized 0
    foreach candidate $candidates {
        lassign $candidate iterm load out_pin load_pin endpoint
        set cell [$iterm getInst]
        set key  "[$cell getName] [[$load getInst] getName]"
        if {[dict exists $tried $key]} continue
        dict set tried $key 1
        set before [get_property $endpoint slack_max]
        if {$before >= $setup_limit} continue
        set out    [$iterm getNet]
        set in     [[$cell findITerm A] getNet]
        if {$out eq "NULL" || $in eq "NULL" || [$load getNet] ne $out} continue
        set master [[$cell getMaster] getName]
        set kept   0
        foreach faster {sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
            if {$faster eq $master} break
            replace_cell [$cell getName] $faster
            set hold  [get_property $out_pin slack_min]
            set after [get_property $endpoint slack_max]
            if {$hold >= $hold_margin && $after > $before} {
                incr resized
                utl::info FLW 954 [format "%s from %s to %s: setup %.3f to %.3f ns, hold %.3f ns" \
                    [$cell getName] $master $faster $before $after $hold]
                set kept 1
                break
            }
        }
        if {!$kept && [[$cell getMaster] getName] ne $master} {
            replace_cell [$cell getName] $master
        }
    }
    utl::info FLW 956 "hold cells on setup paths: $resized made faster of [dict size $tried] tried"
}

# Setup repair at global route can string dozens of single-load buffers on
# one path and then fail on it. Run full-8's routed database began at
# -1.028 ns on such a path: u_project.s2_tag_copy[32] to p_w[0] through 35
# rebuffer cells of about 0.11 ns each, 3.9 ns in all, within a few um of
# each other. A run of at least four buffers on a path that misses setup,
# each driving one load and all within 100 um of the first, is taken out of
# the database where the hold slack at the run's load stays at the margin
# or above, read from the worst hold path through the run less the run's
# own delay. The tool's worst slack reads stale (-10.2 ns in a trial) until
# the parasitics are estimated again, which the caller does next. Repeaters
# along a long wire stand further apart and are left alone.
proc is_chain_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

proc take_out_chains {setup_limit hold_margin} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {100 * $dbu}]
    set candidates {}
    set paths [find_timing_paths -path_delay max -group_path_count 5000 \
                   -endpoint_path_count 1 -slack_max $setup_limit]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set pins     [lmap point [get_property $path points] {get_property $point pin}]
        set run      {}
        set index    0
        foreach pin $pins {
            incr index
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set near 1
            if {[llength $run] > 0} {
                lassign [[lindex $run 0] getLocation] x0 y0
                lassign [$inst getLocation] x y
                set near [expr {abs($x - $x0) <= $span && abs($y - $y0) <= $span}]
            }
            if {[is_chain_buffer $inst] && $near} {
                if {[llength $run] == 0} {
                    set first_pin [lindex $pins [expr {$index - 2}]]
                }
                lappend run $inst
                set last_pin $pin
                continue
            }
            if {[llength $run] >= 4} {
                lappend candidates [list $run $first_pin $last_pin $endpoint \
                                        [lmap member $run {$member getName}]]
            }
            set run {}
            if {[is_chain_buffer $inst]} {
                set first_pin [lindex $pins [expr {$index - 2}]]
                lappend run $inst
                set last_pin $pin
            }
        }
    }
    set removed 0
    set chains  0
    set seen    {}
    # Several endpoints can report the same run. The names are taken when
    # the runs are found: once a run is taken out, its dbInst handles point
    # to destroyed objects, and in run full-12's second round a second
    # report of a run taken out passed a check by the first buffer's
    # current name and stopped OpenROAD on an assertion.
    foreach candidate $candidates {
        lassign $candidate run first_pin last_pin endpoint names
        set repeated 0
        foreach name $names {
            if {[dict exists $seen $name]} {
                set repeated 1
            }
        }
        if {$repeated} continue
        set first [lindex $run 0]
        foreach name $names {
            dict set seen $name 1
        }
        set before [get_property $endpoint slack_max]
        if {$before >= $setup_limit} continue
        # The hold slack without the run: the worst hold path through its
        # input, less the run's own delay on that path
        set hold 1e9
        foreach end [find_timing_paths -path_delay min -through $first_pin \
                         -group_path_count 1 -endpoint_path_count 1] {
            set arrivals {}
            foreach point [get_property $end points] {
                dict set arrivals [get_full_name [get_property $point pin]] \
                    [get_property $point arrival]
            }
            set first_name [get_full_name $first_pin]
            set last_name  [get_full_name $last_pin]
            if {![dict exists $arrivals $first_name] || ![dict exists $arrivals $last_name]} {
                set hold -1e9
                break
            }
            set delay [expr {[dict get $arrivals $last_name] - [dict get $arrivals $first_name]}]
            set hold  [expr {min($hold, [get_property $end slack] - $delay)}]
        }
        if {$hold < $hold_margin} continue
        # The run's load goes to the run's input net, and the cells and
        # their nets are deleted from the database. The resizer's
        # remove_buffers left its parasitic estimator inconsistent here
        # (EST-0104), so the caller estimates every net again afterwards.
        set first_in [[$first findITerm A] getNet]
        set last_out [[[lindex $run end] findITerm X] getNet]
        set nets     [lmap inst $run {[$inst findITerm X] getNet}]
        foreach iterm [$last_out getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $first_in
            }
        }
        foreach inst $run {
            odb::dbInst_destroy $inst
        }
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr chains
        incr removed [llength $names]
        utl::info FLW 946 [format "%d buffers from %s to %s taken out: setup %.3f to %.3f ns, hold about %.3f ns" \
            [llength $names] [lindex $names 0] [lindex $names end] $before \
            [get_property $endpoint slack_max] $hold]
    }
    utl::info FLW 947 "buffer chains on setup paths: [llength $candidates] found, $chains taken out ($removed buffers)"
}
