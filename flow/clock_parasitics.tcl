# ============================================================================
# clock_parasitics.tcl         Clock nets on placement parasitics at global route
# ============================================================================

# The global router sends the north trunk's segment through the spine
# channel (x 1,279 to 1,339 um) around the macros when that channel is full.
# On run full-7's clock-tree database its estimate made that one segment
# 0.64 ns, and put the north band's registers 1.03 ns after the others
# (3.742 against 2.707 ns on placement parasitics), where the routed trunk
# of run full-6 took 0.145 ns. Repair on that view found 1,084 phantom hold
# misses into the north band and setup misses out of it. Run full-6's
# placement estimate of the north mean came within 0.04 ns of its routed
# value (2.910 against 2.952 ns), its global-route estimate 0.24 ns late.
#
# clock_parasitics_from_placement therefore gives every net of the clock
# network, from the clock ports through buffers, inverters and clock gates,
# the placement estimate, and leaves every other net on the global-route
# estimate. It writes both estimates of all nets to SPEF files, puts the
# clock nets' placement sections into the global-route file and reads that
# back. Nets that a repair changes afterwards are estimated from the global
# routes again. It fails if it finds too few clock nets, if a clock net has
# no section, or if the two files number the design's objects differently.

proc clock_network_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {core_clk fabric_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 966 "clock port $port has no net"
        }
        lappend queue [$bterm getNet]
    }
    set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name  [$net getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set output $candidate
                    }
                }
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return [dict keys $seen]
}

# Reads one SPEF file: its header (up to the first net) and its net
# sections, each under its net's name without escapes.
proc read_spef_sections {file} {
    set in [open $file]
    set header {}
    set sections {}
    set names {}
    set name ""
    set body {}
    while {[gets $in line] >= 0} {
        if {$name eq "" && ![string match {\*D_NET *} $line]} {
            if {[regexp {^\*(\d+)\s+(\S+)} $line -> index net]} {
                dict set names "*$index" [string map {\\ {}} $net]
            }
            append header $line \n
            continue
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> reference]} {
            set name [expr {[dict exists $names $reference] ? [dict get $names $reference]
                                                              : [string map {\\ {}} $reference]}]
            set body {}
        }
        append body $line \n
        if {[string match {\*END*} $line]} {
            dict set sections $name $body
        }
    }
    close $in
    return [list $header $sections]
}

proc clock_parasitics_from_placement {} {
    set block [ord::get_db_block]
    set nets  [clock_network_nets]
    if {[llength $nets] < 10} {
        utl::error FLW 965 "only [llength $nets] clock nets found"
    }
    set wanted {}
    foreach name $nets {
        set net [$block findNet $name]
        # A net with a single pin, such as an unused gate output, has no
        # parasitics to keep. Database names keep the escapes of bus
        # brackets; the SPEF sections' are taken off too.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set wanted [string map {\\ {}} $name] 1
        }
    }

    # Both estimates are written, one file a corner when there are several
    # corners. A SPEF that is read replaces every net's parasitics, so the
    # global-route file, with the clock nets' sections taken from the
    # placement file, is read back whole.
    set base $::env(RESULTS_DIR)/5_1_grt
    foreach file [glob -nocomplain ${base}_placement*.spef ${base}_routes*.spef ${base}_timing*.spef] {
        file delete $file
    }
    estimate_parasitics -placement -spef_file ${base}_placement.spef
    estimate_parasitics -global_routing -spef_file ${base}_routes.spef
    set files [lsort [glob -nocomplain ${base}_routes*.spef]]
    if {[llength $files] == 0} {
        utl::error FLW 964 "estimate_parasitics wrote no SPEF at $base"
    }
    set reads {}
    foreach routes $files {
        set placement [string map {_routes _placement} $routes]
        lassign [read_spef_sections $placement] placement_header placement_sections
        lassign [read_spef_sections $routes] routes_header routes_sections
        # Both files name the same objects by the same numbers
        regsub {\*DATE[^\n]*\n} $placement_header {} a
        regsub {\*DATE[^\n]*\n} $routes_header {} b
        if {$a ne $b} {
            utl::error FLW 961 "[file tail $placement] and [file tail $routes] differ in their headers"
        }
        set replaced 0
        set timing [string map {_routes _timing} $routes]
        set out [open $timing w]
        puts -nonewline $out $routes_header
        dict for {name body} $routes_sections {
            if {[dict exists $wanted $name]} {
                if {![dict exists $placement_sections $name]} {
                    utl::error FLW 962 "[file tail $placement] has no section for clock net $name"
                }
                set body [dict get $placement_sections $name]
                incr replaced
            }
            puts -nonewline $out $body
        }
        close $out
        file delete $placement $routes
        if {$replaced != [dict size $wanted]} {
            utl::error FLW 960 "[file tail $routes]: [expr {[dict size $wanted] - $replaced}] clock nets without a section"
        }
        if {[regexp {_routes_(\w+)\.spef$} $routes -> corner]} {
            lappend reads [list -corner $corner $timing]
        } else {
            lappend reads [list $timing]
        }
    }
    foreach arguments $reads {
        read_spef {*}$arguments
    }
    utl::info FLW 963 "[dict size $wanted] clock nets on placement parasitics, the rest on global routes, in [llength $reads] files"
}
