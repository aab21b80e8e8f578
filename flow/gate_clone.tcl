# ============================================================================
# gate_clone.tcl               Clock gates cloned next to their registers
# ============================================================================

# Synthesis gives every enable one sg13g2_slgcp_1, however many registers it
# clocks and however far they are spread (the label line buffer's gate clocked
# 1,548 registers across the north band). The tree builder then hangs a tree
# of up to eight levels below each such gate, which sits high in the parent
# tree: in run full-1 a gate was clocked up to 1.8 ns before the registers
# that launch its enable (setup -2.70 ns at the gate) and scan paths between
# gated branches missed hold by up to 1.23 ns.
#
# Here each gate whose registers exceed a cluster size or spread too far is
# cloned: its registers are split into compact groups by recursive bisection
# across the longer side, and each group gets its own gate with the
# same enable, test enable and clock, placed at the group's centre. The gated
# branches are then one or two levels deep, and the tree builder balances the
# gates as leaves of the register tree. Other loads of a gate (macros, nested
# gates) stay on the original, which also keeps one of the groups.

set gate_master  sg13g2_slgcp_1
set gate_cluster 16
set ::gate_span  250

set block [ord::get_db_block]

# Groups hold at most size registers and span at most gate_span um (half
# perimeter of their box), so that no gated branch carries a long wire.
proc gate_split {members size} {
    set xs [lmap m $members {lindex $m 0}]
    set ys [lmap m $members {lindex $m 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span   [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $members] <= $size && ($span <= $::gate_span || [llength $members] == 1)} {
        return [list $members]
    }
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $members]
    # The first half takes a whole number of groups, so that groups stay full.
    set groups [expr {int(ceil([llength $members] / double($size)))}]
    set first  [expr {$groups > 1 ? int(ceil($groups / 2.0)) * $size : [llength $members] / 2}]
    return [concat [gate_split [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [gate_split [lrange $sorted $first end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} {
        lappend gates $inst
    }
}

set cloned 0
set added  0
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set registers {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master getName] eq $gate_master} continue
        lassign [$load getLocation] x y
        lappend registers [list $x $y $iterm]
    }
    if {[llength $registers] == 0 || [llength [gate_split $registers $gate_cluster]] == 1} continue

    set groups [gate_split $registers $gate_cluster]
    set name   [$gate getName]
    set index  0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone$index"]
        set net   [odb::dbNet_create $block "[$gclk getName]_clone$index"]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr added
    }
    # The original keeps the first group; it moves to that group's centre
    # unless it also clocks a macro or another gate.
    set others [expr {[llength [$gclk getITerms]] - 1 - [llength [lindex $groups 0]]}]
    if {$others == 0} {
        set sum_x 0
        set sum_y 0
        foreach member [lindex $groups 0] {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set count [llength [lindex $groups 0]]
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    incr cloned
}
utl::info FLW 970 "$cloned of [llength $gates] clock gates cloned into $added more, at most $gate_cluster registers and $::gate_span um a gate"

# ----------------------------------------------------------------------------
# Enable registers
# ----------------------------------------------------------------------------

# Each clone loads its gate's enable, so the register that drives an enable
# can end above the lift registers' limit of loads (run full-5 after routing:
# u_project.g_stage[1].u_gate.en_reg with 37 and g_stage[2] with 36, which
# were under it at placement). Such a register is copied as clone_registers.tcl
# copies lift registers after placement: one copy for each cluster of gates,
# placed at its centre, sharing D, clock, reset and scan enable. The chains are
# stitched by now, so each copy joins the chain right behind the register it
# copies: its scan input is the previous element's output, and the chain's
# continuation moves to the last copy.
source $::env(FLOW_SCRIPTS)/clone_procs.tcl
set enable_limit 28
set enable_copies 0

proc enable_driver {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
            return $driver
        }
        if {[repeater_kind $driver] eq ""} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set enable_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set net [[$inst findITerm GATE] getNet]
    if {$net eq "NULL"} continue
    set register [enable_driver $net]
    if {$register ne "" && [lsearch -exact $enable_registers $register] < 0} {
        lappend enable_registers $register
    }
}

proc chain_load {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "SCD" ||
                  [string match sg13g2_dllrq* [$master getName]]}]
}

set inverter [[ord::get_db] findMaster sg13g2_inv_2]
foreach register $enable_registers {
    set net [[$register findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set ::passed {}
    if {[catch {leaves $net 0} loads] || [llength $loads] <= $enable_limit} continue
    set chain {}
    set others {}
    foreach load $loads {
        if {[chain_load [lindex $load 0]]} {
            lappend chain $load
        } else {
            lappend others $load
        }
    }
    if {[lsearch -index 1 $chain 1] >= 0} {
        utl::warn FLW 973 "[$register getName]: its chain passes an inverter, not copied"
        continue
    }
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach repeater $::passed {
        foreach iterm [$repeater getITerms] {
            set inner [$iterm getNet]
            if {[$iterm isOutputSignal] && $inner ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $inner
            }
        }
        odb::dbInst_destroy $repeater
    }
    set name     [$register getName]
    set index    0
    set previous $net
    foreach group [split_loads $others $enable_limit] {
        if {$index == 0} {
            set driver $net
        } else {
            set copy [odb::dbInst_create $block [$register getMaster] "${name}_clone_gate$index"]
            foreach pin {D CLK RESET_B SCE} {
                set shared [[$register findITerm $pin] getNet]
                if {$shared ne "NULL"} {
                    [$copy findITerm $pin] connect $shared
                }
            }
            [$copy findITerm SCD] connect $previous
            set driver [odb::dbNet_create $block "${name}_clone_gate${index}_q"]
            [$copy findITerm Q] connect $driver
            $copy setLocation {*}[centre $group]
            $copy setPlacementStatus PLACED
            set previous $driver
            incr enable_copies
        }
        set inverted {}
        foreach load $group {
            if {[lindex $load 1]} {
                lappend inverted $load
            } else {
                [lindex $load 0] connect $driver
            }
        }
        if {[llength $inverted] > 0} {
            set gate   [odb::dbInst_create $block $inverter "${name}_clone_gate${index}_inv"]
            set output [odb::dbNet_create $block "${name}_clone_gate${index}_qn"]
            [$gate findITerm A] connect $driver
            [$gate findITerm Y] connect $output
            foreach load $inverted {
                [lindex $load 0] connect $output
            }
            $gate setLocation {*}[centre $inverted]
            $gate setPlacementStatus PLACED
        }
        incr index
    }
    foreach load $chain {
        [lindex $load 0] connect $previous
    }
    utl::info FLW 974 "$name: [llength $loads] loads, [expr {$index - 1}] copies"
}
utl::info FLW 975 "$enable_copies copies of enable registers above $enable_limit loads"

global_connect
estimate_parasitics -placement
# The enables and test enables now drive more gates.
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
