# ============================================================================
# cts_repair.tcl               Constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clocks ahead of their read registers
# ----------------------------------------------------------------------------

# Each SRAM clock pin sits on its region's tree at the level of the clock
# gates, about 0.5 ns ahead of the registers that capture its read data. Where
# the taps above have moved those registers earlier, the pin moves up its
# buffer chain, never past a clock gate, until it leads the earliest of them.
set block      [ord::get_db_block]
# Run full-1 lost 0.257 ns of lead from the tree to the routed layout, so
# 0.36 ns here lands at 0.10 ns or more once routed. Run full-5 kept its leads
# to within 0.01 ns from the tree to routing, and bank1, bank3 and bank5 led
# by 0.501 to 0.510 ns once routed (at most 0.5): a lead above 0.45 ns is cut
# by a clock buffer ahead of the pin, which also gives the write paths into
# the macro (full-5's worst setup path ended at bank4 A_DIN) that time back.
set macro_lead     0.36
set macro_lead_max 0.45
set lead_buffer    [[ord::get_db] findMaster sg13g2_buf_2]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set buffer [clock_driver $net]
        if {$loads > 0 || $buffer eq "" || [[$buffer getMaster] findMTerm A] eq "NULL"} {
            return
        }
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name    [$inst getName]
    set pin     [get_pins $name/A_CLK]
    set readers [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells]
    set earliest {}
    foreach reader $readers {
        lappend earliest [get_property [get_pins [get_full_name $reader]/CLK] arrival_max_rise]
    }
    set earliest [tcl::mathfunc::min {*}$earliest]
    set moves 0
    while {$earliest - [get_property $pin arrival_max_rise] < $macro_lead} {
        set clock_iterm [$inst findITerm A_CLK]
        set net    [$clock_iterm getNet]
        set buffer [clock_driver $net]
        if {$buffer eq "" || [[$buffer getMaster] findMTerm A] eq "NULL"} break
        $clock_iterm disconnect
        $clock_iterm connect [[$buffer findITerm A] getNet]
        drop_dangling $net
        estimate_parasitics -placement
        incr moves
    }
    set delays 0
    while {$delays < 2 && $earliest - [get_property $pin arrival_max_rise] > $macro_lead_max} {
        set clock_iterm [$inst findITerm A_CLK]
        set net    [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $lead_buffer "${name}_clock_delay$delays"]
        set output [odb::dbNet_create $block "${name}_clock_delay${delays}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $clock_iterm disconnect
        $clock_iterm connect $output
        set box [$clock_iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        incr delays
    }
    utl::info FLW 960 [format "%s: clock %.3f ns, earliest read register %.3f ns, moved up %d levels, %d delay buffers" \
        $name [get_property $pin arrival_max_rise] $earliest $moves $delays]
}

# ----------------------------------------------------------------------------
# Clock net fanout
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. A tree net above it
# keeps its macro pins and up to its limit of loads, and the rest go to new
# buffers placed at the centre of their loads.
set fanout_limit 8
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
    }
    set total [expr {[llength [$net getITerms]] - 1}]
    if {$total <= $fanout_limit} continue
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
        set buffer  [odb::dbInst_create $block $clock_buffer "clkfanout_${split}"]
        set output  [odb::dbNet_create $block "clkfanout_net_${split}"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set iterm [lindex $member 1]
            $iterm disconnect
            $iterm connect $output
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split
    }
}
utl::info FLW 961 "$split clock buffers added for the fanout limit"
global_connect
estimate_parasitics -placement

repair_timing_helper

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, so the scan paths are timed
# only under the shift constraints. Their hold is repaired there, and the
# functional slack is reported again afterwards.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(TIMING_SDC)
# The shift constraints hold both resets at 1, and read_sdc keeps case
# analysis that the functional constraints don't set: set them free again.
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

detailed_placement
check_placement -verbose
