# ============================================================================
# fanout.tcl                   Loads of lift registers through buffers
# ============================================================================
# Usage: [ODB=...] [LIMIT=32] openroad -exit -no_init -threads 4 scripts/fanout.tcl

set root    [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build/flow/results/ihp-sg13g2/bev_fusion/base]
set odb     [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/3_place.odb"}]
set limit   [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 32}]
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

foreach file [list $odb $library] {
    if {![file exists $file]} {
        puts "FAIL fanout: missing $file"
        exit 1
    }
}
read_liberty $library
read_db $odb

# ----------------------------------------------------------------------------
# Lift registers
# ----------------------------------------------------------------------------

# The unit outputs (l_, a_, p_, d_, retire_) are named after the top-level
# nets, not after the unit that holds them.
set patterns {u_lane.* u_align.* u_project.* u_divide.* u_grid.* l_* a_* p_* d_* retire_*}

set lift {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            lappend lift [list $name [sta::sta_to_db_inst $cell]]
            break
        }
    }
}
if {[llength $lift] == 0} {
    puts "FAIL fanout: no lift register found"
    exit 1
}

# ----------------------------------------------------------------------------
# Loads through buffer and inverter trees
# ----------------------------------------------------------------------------

set repeaters {}

proc is_repeater {master} {
    set name [$master getName]
    if {![dict exists $::repeaters $name]} {
        set cell [get_lib_cells -quiet */$name]
        dict set ::repeaters $name [expr {$cell ne ""
            && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $::repeaters $name]
}

# Every leaf input pin and output port counts once. Clock pins and clock
# nets are left out, and a clock-gate enable counts as an ordinary load.
# Antenna diodes are no logic load and are left out too: in run full-16 the
# router's antenna repair put 14 on the buffer tree of
# u_project.g_stage[1].u_gate.en, which then read 42 loads for 27 clock-gate
# copies and one register.
proc leaf_loads {net} {
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    incr loads [leaf_loads [$output getNet]]
                }
            }
        } else {
            incr loads
        }
    }
    return $loads
}

set counts {}
foreach entry $lift {
    lassign $entry name inst
    set loads  0
    set direct 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [leaf_loads [$iterm getNet]]
            incr direct [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    lappend counts [list $name $loads $direct]
}
set counts [lsort -integer -decreasing -index 1 $counts]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "Lift registers: %d, limit %d loads through buffers and inverters" [llength $counts] $limit]
puts ""
puts [format "%-48s %6s %8s" register loads "on net"]
puts [string repeat - 64]
set shown 0
foreach entry $counts {
    lassign $entry name loads direct
    if {$shown >= 10 && $loads <= $limit} {
        break
    }
    incr shown
    puts [format "%-48s %6d %8d" $name $loads $direct]
}
puts ""

set over {}
foreach entry $counts {
    if {[lindex $entry 1] > $limit} {
        lappend over "[lindex $entry 0] [lindex $entry 1]"
    }
}
lassign [lindex $counts 0] worst_name worst_loads
if {[llength $over] > 0} {
    puts [format "FAIL fanout: %d of %d lift registers above %d loads, worst %s with %d" \
              [llength $over] [llength $counts] $limit $worst_name $worst_loads]
    exit 1
}
puts [format "PASS fanout: %d lift registers at or below %d loads, worst %s with %d" \
          [llength $counts] $limit $worst_name $worst_loads]
