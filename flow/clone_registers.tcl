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

source $::env(FLOW_SCRIPTS)/clone_procs.tcl

# ----------------------------------------------------------------------------
# Registers above the limit and their copies
# ----------------------------------------------------------------------------

# A copy shares the original's D, clock, reset and scan enable, is placed at
# the centre of its cluster and gets the original's name with a suffix, which
# equivalence matches. The inverted loads of a cluster share one inverter.
# Each copy adds a load to the register ahead of it, so the passes repeat
# until no lift register is above the limit.
#
# A register's D can itself be a load of a register split in the same pass,
# its own Q among them (a toggle bit whose D is its inverted Q), and the
# repeater that drove it is deleted with the other loads. So the copies are
# joined to their original's pins only once every load of the pass has its
# new driver, and a copy whose original has no D net then stops the flow.
set copies  0
set removed 0
set wide    {x}
for {set pass 1} {$pass <= 4 && [llength $wide] > 0} {incr pass} {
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

    set wide     {}
    set inverter [[ord::get_db] findMaster sg13g2_inv_2]
    foreach inst $lift {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set ::passed {}
        if {[catch {leaves $net 0} loads] || [llength $loads] <= $group_limit} continue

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
            incr removed
        }
        lappend wide [list $inst $net $loads]
    }
    set made {}
    foreach entry $wide {
        lassign $entry inst net loads
        set index 0
        foreach group [split_loads $loads $group_limit] {
            set name "[$inst getName]_clone${pass}_$index"
            if {$index == 0} {
                set driver $net
            } else {
                set clone [odb::dbInst_create $block [$inst getMaster] $name]
                lappend made [list $clone $inst]
                set driver [odb::dbNet_create $block "${name}_q"]
                [$clone findITerm Q] connect $driver
                $clone setLocation {*}[centre $group]
                $clone setPlacementStatus PLACED
                incr copies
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
                set gate   [odb::dbInst_create $block $inverter "${name}_inv"]
                set output [odb::dbNet_create $block "${name}_qn"]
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
    }
    foreach pair $made {
        lassign $pair clone inst
        foreach pin {D CLK RESET_B SCE} {
            set shared [[$inst findITerm $pin] getNet]
            if {$shared ne "NULL"} {
                [$clone findITerm $pin] connect $shared
            } elseif {$pin eq "D"} {
                utl::error FLW 939 "[$clone getName]: [$inst getName] has no D net to share"
            }
        }
    }
    utl::info FLW 940 "Pass $pass: [llength $wide] lift registers above $group_limit loads"
}
utl::info FLW 941 "$copies register copies added, $removed repeaters taken out"
