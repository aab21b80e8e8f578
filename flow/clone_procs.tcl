# ============================================================================
# clone_procs.tcl              Load clusters of a register, for its copies
# ============================================================================

# Shared by clone_registers.tcl (lift registers after global placement) and
# gate_clone.tcl (enable registers of cloned clock gates ahead of the tree).

# Timing-driven placement leaves its buffers in, and synthesis puts inverters
# between some registers and their loads. The repeater tree below a wide
# register is taken out, so that its loads can be clustered with their
# polarity, and placement repair buffers each copy's net again.
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $name]} {
        return inverter
    }
    return ""
}

# Leaves below a net as {iterm inverted} pairs, with the repeaters passed.
# A tree that reaches a port is left alone.
proc leaves {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        set output [expr {$kind eq "buffer" ? [$inst findITerm X] : [$inst findITerm Y]}]
        if {$kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend found [list $iterm $inverted]
            continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
            error "repeater [$inst getName] drives a port"
        }
        lappend ::passed $inst
        lappend found {*}[leaves [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    }
    return $found
}

proc load_location {load axis} {
    return [lindex [[[lindex $load 0] getInst] getLocation] $axis]
}

# Loads are halved along the longer side of their spread until each group
# fits under the limit.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [load_location $load 0]
        lappend ys [load_location $load 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach load $loads {
        lappend keyed [list [load_location $load $axis] $load]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

proc centre {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [load_location $load 0]
        incr sum_y [load_location $load 1]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
