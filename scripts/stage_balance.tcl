# ============================================================================
# stage_balance.tcl            Liberty delay of each lift stage at slow
# ============================================================================
# Usage: [ODB=...] [SPEF=...] [FLOOR=0.60] openroad -exit -no_init -threads 4 scripts/stage_balance.tcl

set root    [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build/flow/results/ihp-sg13g2/bev_fusion/base]
set odb     [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/3_place.odb"}]
set floor   [expr {[info exists ::env(FLOOR)] ? $::env(FLOOR) : 0.60}]
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
    puts "FAIL stage_balance: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Design, slow libraries and functional constraints
# ----------------------------------------------------------------------------

foreach file [list $odb "$flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
read_liberty $flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $odb

set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    set library $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    if {![file exists $library]} {
        fail "no slow Liberty for $master"
    }
    read_liberty $library
}

# The functional mode holds scan idle. Clocks stay ideal, also once the tree
# is built, so that an arrival is the data path alone: a propagated clock
# puts the launching register's insertion delay (about 3 ns) into it.
read_sdc $root/constraints/bev_fusion_func.sdc
if {[llength [all_clocks]] == 0 || [get_property [lindex [all_clocks] 0] is_propagated]} {
    fail "clocks are not ideal"
}

# The stage delay is the Liberty delay, so the OCV derate is taken out.
unset_timing_derate

source $flow/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
        fail "missing $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "SPEF"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set period [get_property [get_clocks core_clk] period]
set limit  [expr {$floor * $period}]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# Tie cells carry the names of the flops that they feed, so names are only
# matched among registers.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

set repeaters {}

proc registers_named {patterns} {
    set found {}
    dict for {name cell} $::registers {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc is_repeater {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::repeaters $master]} {
        set library_cell [get_property $cell liberty_cell]
        dict set ::repeaters $master [expr {$library_cell ne ""
            && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
    }
    return [dict get $::repeaters $master]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no clock pin"
}

proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return ""
}

# Each stage of align, project and divide is clocked through its own gate.
# The gate is found from one register of the stage, and the group is every
# register behind it, whatever synthesis named the bits.
proc gated_group {pattern} {
    set seeds [registers_named [list $pattern]]
    if {[llength $seeds] == 0} {
        error "no register matches $pattern"
    }
    set driver [net_driver [clock_pin [lindex $seeds 0]]]
    while {$driver ne "" && [is_repeater [get_cells -of_objects $driver]]} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set driver [net_driver $input]
    }
    if {$driver eq ""} {
        error "registers of $pattern are not behind a clock gate"
    }

    # Placement clones a gate with many registers into copies named
    # NAME_cloneN, which together clock the stage.
    set base    [regsub {_clone[0-9]+$} [get_full_name [get_cells -of_objects $driver]] ""]
    set pending {}
    foreach gate [get_cells -quiet * -filter "ref_name == [get_property [get_cells -of_objects $driver] ref_name]"] {
        set name [get_full_name $gate]
        if {$name eq $base || [string equal -length [string length "${base}_clone"] "${base}_clone" $name]} {
            lappend pending [get_pins -of_objects $gate -filter "direction == output"]
        }
    }

    set group {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending pin]
        # The tree builder's dummy loads (clkload*) leave their outputs
        # unconnected, and get_nets gives NULL for such a pin.
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[is_repeater $cell]} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $load is_register_clock]} {
                lappend group $cell
            }
        }
    }
    return $group
}

# The grid read ends at the request and write pins of the six banks. The
# clock and the BIST port are left out.
set macros    {}
set bank_pins {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
        set macro [get_cells [$inst getName]]
        lappend macros $macro
        foreach pin [get_pins -of_objects $macro] {
            if {[regexp {/A_(ADDR|DIN|BM)\[[0-9]+\]$|/A_(MEN|WEN|REN)$} [get_full_name $pin]]} {
                lappend bank_pins $pin
            }
        }
    }
}

# Stage registers in pipeline order
set groups [dict create]
if {[catch {
    dict set groups buffer    [registers_named {u_cam* u_lane.*}]
    dict set groups lane      [registers_named {l_*}]
    dict set groups align1    [gated_group u_align.s1_dt*]
    dict set groups align2    [gated_group u_align.s2_dt_high*]
    dict set groups align3    [gated_group a_up*]
    dict set groups project1  [gated_group u_project.s1_up*]
    dict set groups project2  [gated_group u_project.s2_up*]
    dict set groups project3  [gated_group p_w*]
    dict set groups divide1   [gated_group u_divide.s1_divisor*]
    dict set groups divide2   [gated_group u_divide.s2_divisor*]
    dict set groups divide3   [gated_group u_divide.s3_divisor*]
    dict set groups divide4   [gated_group u_divide.s4_divisor*]
    dict set groups divide5   [gated_group u_divide.s5_divisor*]
    dict set groups divide6   [gated_group d_qx*]
    dict set groups grid      [registers_named {u_grid.*}]
    dict set groups issue     [registers_named {u_grid.*issue_*}]
    dict set groups bank_pins $bank_pins
    dict set groups banks     $macros
} message]} {
    fail $message
}
dict for {name group} $groups {
    if {[llength $group] == 0} {
        fail "no registers found for $name"
    }
}

# ----------------------------------------------------------------------------
# Worst path of each stage
# ----------------------------------------------------------------------------

set stages {
    lane          buffer    lane
    "align 1"     lane      align1
    "align 2"     align1    align2
    "align 3"     align2    align3
    "project 1"   align3    project1
    "project 2"   project1  project2
    "project 3"   project2  project3
    "divide 1"    project3  divide1
    "divide 2"    divide1   divide2
    "divide 3"    divide2   divide3
    "divide 4"    divide3   divide4
    "divide 5"    divide4   divide5
    "divide 6"    divide5   divide6
    "grid issue"  divide6   grid
    "grid read"   issue     bank_pins
    capture       banks     grid
}

# The data path delay runs from the launching clock pin to the data pin,
# without setup.
proc worst_path {from to} {
    set worst ""
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                          -group_path_count 50 -endpoint_path_count 1] {
        set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
        if {$worst eq "" || $delay > [lindex $worst 0]} {
            set start  [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]]
            set end    [get_full_name [get_cells -of_objects [$path_end pin]]]
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [$path_end pin]] ref_name]]} {
                set end [get_full_name [$path_end pin]]
            }
            set worst  [list $delay $start $end]
        }
    }
    return $worst
}

puts [format "Lift stages at slow, %s, floor %.2f ns (%.0f %% of %.2f ns)" \
          $parasitics $limit [expr {$floor * 100}] $period]
puts ""
puts [format "%-11s %-36s %-36s %5s %8s %7s  %s" stage from to regs "delay ns" percent result]
puts [string repeat - 116]

set short {}
set shortest ""
foreach {stage from to} $stages {
    set size [llength [dict get $groups $to]]
    if {[catch {worst_path [dict get $groups $from] [dict get $groups $to]} worst]} {
        puts "$stage: $worst"
        set worst ""
    }
    if {$worst eq ""} {
        puts [format "%-11s %-36s %-36s %5d %8s %7s  %s" $stage $from $to $size - - "no path"]
        lappend short "$stage no path"
        continue
    }
    lassign $worst delay start end
    set percent [expr {100.0 * $delay / $period}]
    set result  [expr {$delay < $limit ? "short" : "ok"}]
    puts [format "%-11s %-36s %-36s %5d %8.2f %7.1f  %s" $stage $start $end $size $delay $percent $result]
    if {$delay < $limit} {
        lappend short [format "%s %.2f ns" $stage $delay]
    }
    if {$shortest eq "" || $delay < [lindex $shortest 1]} {
        set shortest [list $stage $delay $percent]
    }
}
puts ""

set count [expr {[llength $stages] / 3}]
if {[llength $short] > 0} {
    puts [format "FAIL stage_balance: %d of %d stages below %.2f ns: %s" \
              [llength $short] $count $limit [join $short ", "]]
    exit 1
}
lassign $shortest stage delay percent
puts [format "PASS stage_balance: %d stages at or above %.2f ns, shortest %s at %.2f ns (%.1f %%)" \
          $count $limit $stage $delay $percent]
