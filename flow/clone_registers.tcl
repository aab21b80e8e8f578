# ============================================================================
# clone_registers.tcl          Placement-driven cloning of lift registers
# ============================================================================

# Synthesis merges the replicated tag and enable registers of the RTL, and
# Booth recoding gives some operand bits 50 to 400 loads. Every lift register
# with more loads than the limit is split here, after global placement, into
# copies that each drive one cluster of nearby loads. A group is kept a few
# loads under the limit, because the scan chain adds one load and repair can
# clone a load gate.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set group_limit 28
set patterns    {u_lane.* u_align.* u_project.* u_divide.* u_grid.* l_* a_* p_* d_* retire_*}

proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach load $loads {
        lappend keyed [list [lindex [[$load getInst] getLocation] $axis] $load]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

# Timing-driven placement leaves its buffers in. A buffer tree below a wide
# register is taken out, so that its loads can be clustered, and placement
# repair buffers each copy's net again.
proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc flatten_buffers {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        set buffer [$iterm getInst]
        set output [[$buffer findITerm X] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
        incr removed [flatten_buffers $output]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Registers above the limit
# ----------------------------------------------------------------------------

proc leaf_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            incr count [leaf_count [[$inst findITerm X] getNet]]
        } else {
            incr count
        }
    }
    return $count
}

set lift {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend lift $inst
            break
        }
    }
}

set wide    {}
set buffers 0
foreach inst $lift {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {[leaf_count $net] <= $group_limit} continue
    incr buffers [flatten_buffers $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lappend wide [list $inst $loads]
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# The first cluster stays on the original register. Each copy shares its D,
# clock, reset and scan enable, is placed at the centre of its cluster and
# gets the original's name with a suffix, which equivalence matches.
set copies 0
foreach entry $wide {
    lassign $entry inst loads
    set groups [split_loads $loads $group_limit]
    set master [$inst getMaster]
    set index  0
    foreach group [lrange $groups 1 end] {
        incr index
        set name  "[$inst getName]_clone$index"
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {D CLK RESET_B SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set output [odb::dbNet_create $block "${name}_q"]
        [$clone findITerm Q] connect $output
        set sum_x 0
        set sum_y 0
        foreach load $group {
            $load disconnect
            $load connect $output
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr copies
    }
}
utl::info FLW 940 "[llength $wide] lift registers above $group_limit loads, $copies copies added, $buffers buffers taken out"
