# ============================================================================
# eco.tcl                      Repair rounds on the routed database
# ============================================================================
# Usage: ECO_ROUND=1|2|3|4 RESULTS=<results folder> \
#            openroad -exit -no_init -threads 12 flow/eco.tcl
#
# Runs between detailed routing and fill, in four rounds. Round 1 starts
# from the router's database, kept as 5_2_route_before_eco.odb, and writes
# 5_2_route_eco1.odb; round 2 starts from that and writes 5_2_route.odb;
# round 3 keeps that as 5_2_route_eco2.odb and writes 5_2_route.odb again,
# and round 4 keeps round 3's as 5_2_route_eco3.odb and does the same. On
# the extracted wires at slow and fast a round delays early clock roots,
# sizes up drivers over their load limit, sizes cells on the paths that miss
# setup or recovery, then repairs slew and load and hold in both modes,
# sizes the setup paths again,
# moves each SRAM tie cell beside its pin, and moves only new, resized and
# moved cells. It then routes every signal net again on the kept and the new
# guides, at the thread count that the caller pins. The second round repairs
# what the first round's routing changed: run full-6 lost 0.45 ns between the
# repair's own figure and sign-off's. A round that finds nothing to repair
# writes its start database unchanged under its mark.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
# Cell timing views of the platform, as the flow and sign-off read them; the
# SRAM views of the kit, as in flow/config.mk
set cells   $flow/platforms/ihp-sg13g2/lib
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Routed design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Each round's database carries a mark as a property: the checksum of this
# script, the round and the mark of the database that the round started
# from. A router's database has none. A round whose output carries the mark
# that it would write now is not run again; after a new route, or with a
# changed script, both rounds run again from the router's database.
set round   [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round ni {1 2 3 4}} {
    utl::error FLW 970 "ECO_ROUND must be 1, 2, 3 or 4, not '$round'"
}
set routed  $results/5_2_route.odb
set router  $results/5_2_route_before_eco.odb
set first   $results/5_2_route_eco1.odb
set script  [lindex [exec md5sum [info script]] 0]

proc mark_of {odb} {
    if {![file exists $odb]} {
        return missing
    }
    set probe $::results/eco_mark.tcl
    set handle [open $probe w]
    puts $handle "read_db $odb"
    puts $handle {set mark [odb::dbStringProperty_find [ord::get_db_block] eco_script]}
    puts $handle {puts "ECO_MARK [expr {$mark eq {NULL} ? {none} : [$mark getValue]}]"}
    close $handle
    if {![regexp {ECO_MARK (\S+)} [exec openroad -exit -no_init $probe 2>@1] -> mark]} {
        utl::error FLW 977 "Could not read the mark of $odb"
    }
    return $mark
}
proc next_mark {round input_mark} {
    lindex [exec md5sum << "$::script $round $input_mark"] 0
}

# Until round 2 has written it, 5_2_route.odb is the router's database and
# has no mark. Round 1 keeps a copy of it; if that differs from the copy
# kept before, the route is new and no older first round stands.
set routed_mark [mark_of $routed]
if {$round == 1 && $routed_mark eq "none"} {
    if {![file exists $router] ||
        [lindex [exec md5sum $router] 0] ne [lindex [exec md5sum $routed] 0]} {
        file copy -force $routed $router
        file delete -force $first
    }
}
# Rounds 3 and 4 run on the database that the round before wrote, which
# they keep as 5_2_route_eco2.odb and 5_2_route_eco3.odb, and they write
# 5_2_route.odb again.
proc round_of {odb} {
    set probe $::results/eco_round.tcl
    set handle [open $probe w]
    puts $handle "read_db $odb"
    puts $handle {set p [odb::dbIntProperty_find [ord::get_db_block] eco_round]}
    puts $handle {puts "ECO_ROUND [expr {$p eq {NULL} ? 0 : [$p getValue]}]"}
    close $handle
    if {![regexp {ECO_ROUND (\d+)} [exec openroad -exit -no_init $probe 2>@1] -> value]} {
        utl::error FLW 959 "Could not read the round of $odb"
    }
    return $value
}
if {$round == 1} {
    set start  $router
    set output $first
} elseif {$round == 2} {
    set start  $first
    set output $routed
} else {
    # Before the round property, only round 2 wrote a marked 5_2_route.odb.
    set previous [expr {$round - 1}]
    set kept $results/5_2_route_eco${previous}.odb
    set last [round_of $routed]
    if {$last == 0 && $routed_mark ni {none missing}} {
        set last 2
    }
    if {$last == $previous} {
        file copy -force $routed $kept
    } elseif {$last < $round || ![file exists $kept]} {
        utl::error FLW 978 "Round $round needs round $previous's database ($routed is from round $last)"
    }
    set start  $kept
    set output $routed
}
set start_mark [expr {$round == 1 ? "router" : [mark_of $start]}]
if {$start_mark in {missing none}} {
    utl::error FLW 971 "Round $round has no start database ($start: $start_mark)"
}
set mark [next_mark $round $start_mark]
if {[file exists $output] && [mark_of $output] eq $mark} {
    utl::info FLW 976 "Round $round was run on this database by this script already"
    exit
}
# A later round takes this round's output on and keeps it as
# 5_2_route_eco<round>.odb.
set kept_output $results/5_2_route_eco${round}.odb
if {$round >= 2 && [file exists $kept_output] && [round_of $routed] > $round &&
    [mark_of $kept_output] eq $mark} {
    utl::info FLW 976 "Round $round was run on this database by this script already (kept by round [round_of $routed])"
    exit
}
read_db $start

set ::clock_tree_built 1
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
source $flow/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 \
                  sg13g2_antennanp]

# Parasitics as in sign-off's parasitic corners: the kit's nominal OpenRCX
# rules, the cuts with the resistances of the kit's technology LEF (the
# platform's LEF gives them none), one extraction, and capacitance scaled by
# 1.12 at slow and 0.88 at fast through the unit in each corner's SPEF
# header. The cut resistances are set back afterwards, so that the database
# keeps its own. adjust_rc is not used: it scales against the factor that it
# was last given, even across extractions, so that the second extraction of
# a session came out 1/0.88 times too large at both corners (runs/full-6.rst,
# section on the repair round).
set ::corner_spefs {}
proc extract {name} {
    set file [open $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set layer ""
    set cuts  {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
            set layer $layer_name
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            dict set cuts $layer ""
        } elseif {[dict exists $cuts $layer] &&
                  [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    close $file
    set tech [ord::get_db_tech]
    set kept {}
    dict for {layer ohms} $cuts {
        set db_layer [$tech findLayer $layer]
        if {$ohms eq "" || $db_layer eq "NULL"} {
            utl::error FLW 972 "no resistance for cut layer $layer"
        }
        dict set kept $layer [$db_layer getResistance]
        $db_layer setResistance $ohms
    }
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 nominal
        set ::process_corner nominal
    }
    extract_parasitics -ext_model_file $::kit/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set raw $::results/${name}.spef
    write_spef $raw
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
    }
    set handle [open $raw]
    set text [read $handle]
    close $handle
    file delete $raw
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT @ PF\n" text] != 1} {
        utl::error FLW 969 "No '*C_UNIT 1 PF' line in the extracted SPEF $raw"
    }
    set ::corner_spefs {}
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set spef $::results/${name}_$corner.spef
        set handle [open $spef w]
        puts -nonewline $handle [string map [list "*C_UNIT @ PF" "*C_UNIT $factor PF"] $text]
        close $handle
        dict set ::corner_spefs $corner $spef
    }
    unset text
    read_corner_spefs
}
proc read_corner_spefs {} {
    dict for {corner spef} $::corner_spefs {
        read_spef -corner $corner $spef
    }
}

proc summary {title} {
    puts "== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators -format end
}

# The repair runs inside an incremental global route, which keeps the
# router's guides and gives new ones to the nets that the repair makes or
# changes; without it the router's net callbacks crash (addDirtyNet in
# swapMaster, getPinGridPositions).
#
# Setup and recovery are repaired first, by sizing alone and with no
# parasitic estimate in force, so that a resized cell's nets keep their
# extracted wires: sizing changes no net and no pin name. Run full-6's round
# sized with placement estimates in force, which replace the wires of every
# net that a resized cell touches; its setup figure rose from -1.673 to
# -0.753 ns in ten moves, and ended at +0.022 ns where sign-off found
# -0.428. Rebuffering, cloning and buffer removal on extracted parasitics
# stop at RSZ-0074 (a route found to 1 of 3 pins) on the routed database.
# Pin swaps are left out, since a swapped pin would carry its old net's
# extracted wire.
# Each round routes every signal net again, which moved the worst setup
# slack by up to 0.085 ns from the repair's own figure: run full-6r's third
# round sized to +0.052 ns at its margin of 0.05 ns, and its extraction
# after routing read -0.033 ns. Setup is therefore repaired to 0.15 ns.
set setup_margin 0.15
extract 5_2_route_eco${round}_before
summary "Round $round: before the repair"

proc write_round {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block eco_script]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block eco_script $::mark
    set property [odb::dbIntProperty_find $block eco_round]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
    odb::dbIntProperty_create $block eco_round $::round
    write_db $::output
}

# Reading the functional constraints over the shift constraints keeps the
# resets that the shift constraints hold at 1, which would leave the reset
# inputs untimed for the rest of the round, so those are set free again.
proc functional_constraints {} {
    read_sdc $::root/constraints/bev_fusion_func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports core_rst_n]
    unset_case_analysis [get_ports fabric_rst_n]
}

# Nothing to repair: setup and hold met at both corners, shift hold met, no
# slew or load miss with the test inputs free, and no early clock root
# (flow/clock_outliers.tcl). Fanout is not counted, since OpenSTA's fanout
# count crashed here (CheckFanouts::check). Routing every net again would move the
# slack for nothing, so the start database is written as the round's.
source $root/flow/clock_outliers.tcl
proc nothing_to_repair {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_sdc $::root/constraints/bev_fusion_shift.sdc
    set_propagated_clock [all_clocks]
    set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set slew   [sta::max_slew_violation_count]
    set load   [sta::max_capacitance_violation_count]
    functional_constraints
    set early  [llength [early_roots $::clock_budget]]
    utl::info FLW 962 [format "setup %.3f ns, hold %.3f ns, shift hold %.3f ns; %d slew and %d load misses; %d early clock roots" \
                           $setup $hold $shift_hold $slew $load $early]
    return [expr {$setup >= 0 && $hold >= 0 && $shift_hold >= 0 &&
                  $slew == 0 && $load == 0 && $early == 0}]
}
# A stage with nothing to change writes its start database as it was read:
# extract_parasitics drops the router's patches from the database in
# memory (run full-17's round 4 wrote round 3's database after its
# extraction, and sign-off's routing check found 9,402 Min_Area misses on
# Metal2 to Metal4), so the file is copied and the marks are set in a
# process of its own that reads and writes it and extracts nothing.
proc write_start_unchanged {start output properties} {
    if {[file normalize $start] ne [file normalize $output]} {
        file copy -force $start $output
    }
    set probe $::results/unchanged_write.tcl
    set handle [open $probe w]
    puts $handle "read_db $output"
    puts $handle {set block [ord::get_db_block]}
    foreach {kind name value} $properties {
        puts $handle "set p \[odb::db${kind}Property_find \$block $name\]"
        puts $handle {if {$p ne "NULL"} { odb::dbProperty_destroy $p }}
        puts $handle "odb::db${kind}Property_create \$block $name $value"
    }
    puts $handle "write_db $output"
    puts $handle {puts UNCHANGED_WRITTEN}
    close $handle
    if {[catch {exec openroad -exit -no_init $probe 2>@1} text] || ![string match *UNCHANGED_WRITTEN* $text]} {
        utl::error FLW 958 "Could not write $output unchanged: [string range $text end-300 end]"
    }
}
set clock_budget 0.40
if {[nothing_to_repair]} {
    utl::info FLW 963 "Round $round has nothing to repair: its start database is written unchanged"
    write_start_unchanged $start $output [list String eco_script $mark Int eco_round $round]
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

# Early clock roots get delay ahead of the setup repair (flow/clock_outliers.tcl).
# A budget of 0.40 ns leaves 0.1 ns of the 0.5 ns register spread target to
# the rerouting of the round.
pad_early_roots $clock_budget 0.10 eco${round}

# Buffer chains are deleted before any resizer command of the session. Run
# full-10's first round deleted two chains after the setup sizing, and the
# next repair_design stopped on a segmentation fault in
# RepairDesign::repairDriver, on a driver that the resizer still held.
source $root/flow/hold_trade.tcl
take_out_chains $setup_margin 0.03
estimate_parasitics -placement
read_corner_spefs

# Each driver over its load limit on the extracted wires that has a
# stronger variant is sized up first. Run full-10's third round left
# u_grid.bank_capture[50] (an sg13g2_sdfrbpq_1 beside bank1) driving 0.32 pF
# against its 0.30 pF limit, and a buffer at its limit: repair_design had
# counted both nets among its repairs and changed neither, since it buffers
# on a Steiner estimate of the net. Run full-10 ran its rounds 1 to 3
# without this step (eco.tcl of 1f25169) and its round 4 with it (edbbf3e).
set stronger_variant {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4
    sg13g2_inv_4 sg13g2_inv_8  sg13g2_inv_8 sg13g2_inv_16
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set load_misses [sta::max_capacitance_violation_count]
with_output_to_variable report {
    report_check_types -max_capacitance -violators -format end
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set load_pins {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend load_pins $name
    } elseif {[regexp {VIOLATED} $line]} {
        utl::error FLW 949 "line not understood: '$line'"
    }
}
set load_pins [lsort -unique $load_pins]
if {[llength $load_pins] != $load_misses} {
    utl::error FLW 949 "report gave [llength $load_pins] load misses, the count $load_misses"
}
set sized 0
foreach name $load_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $stronger_variant $master]} {
        utl::warn FLW 948 "$name ($master) is over its load limit and has no stronger variant"
        continue
    }
    replace_cell [get_full_name $cell] [dict get $stronger_variant $master]
    incr sized
    utl::info FLW 948 "$name: $master over its load limit, sized to [dict get $stronger_variant $master]"
}
utl::info FLW 948 "$load_misses load misses on the extracted wires, $sized drivers sized up"
# replace_cell leaves the resized cells' nets to be estimated, and the
# setup repair then stops at EST-0104 (inconsistent parasitics): the
# estimate is made and the extracted wires are read over it, as after
# the setup sizing below.
estimate_parasitics -placement
read_corner_spefs

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup" -phases "LEGACY" -verbose
summary "Round $round: after setup sizing on the extracted wires"

# Hold and load repair insert buffers, whose nets are estimated from
# placement. Estimating replaces every net's parasitics, so the extracted
# ones are read again after it: the sizing changed no wire.
estimate_parasitics -placement
read_corner_spefs

# repair_design passes over nets that case analysis holds constant, so under
# the functional constraints it never buffered the scan enable tree: in run
# full-5 one of its leaf nets, stretched across the die by cloned clock
# gates, drove 134 loads at 4.36 ns of slew. The test inputs are set free
# while slew and load are repaired.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Delay cells on setup paths (flow/hold_trade.tcl)
trade_hold_cells $setup_margin 0.03
estimate_parasitics -placement
read_corner_spefs
summary "Round $round: after trading hold cells on setup paths"
if {[info exists ::env(ECO_DRY)]} {
    utl::info FLW 958 "ECO_DRY set: the round stops before placement and routing"
    exit
}

repair_electrical
repair_timing -hold -hold_margin 0.03 -verbose
# Hold of the shift mode in a pass of its own, as at global route; then the
# functional constraints again for the summary
read_sdc $root/constraints/bev_fusion_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.03 -verbose
functional_constraints
# Slew and load again for the hold buffers
repair_electrical

# The setup paths are sized once more after the slew, load and hold
# repair. In run full-10's third round, repair_design put an sg13g2_buf_1
# (fanout27728) after the setup sizing on the path into the enables of the
# eight clones of u_label.u_stats.u_gate_total: 0.859 ns into 0.161 pF,
# and -0.033 ns after routing. Run full-10 ran its rounds 1 to 3 without
# this pass and its round 4 with it.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup" -phases "LEGACY" -verbose
summary "Round $round: after setup sizing behind the slew, load and hold repair"

# Each SRAM tie-off input gets its tie cell beside the pin (flow/tie_cells.tcl)
source $root/flow/tie_cells.tcl
place_macro_ties 20.0

# Only new and resized cells move: the others are locked while the rows are
# legalised, and placed again after.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net loses its wires and keeps its guides; those that the
# repair made or changed get new ones from the incremental global route.
# Narrower rounds failed (runs/full-2.rst and runs/full-4.rst): the router
# could not read back its own wires at the off-grid macro and port pins
# (DRT-1010, a non-orthogonal wire), and with those nets cleared too it
# judged the kept wiring as violating throughout.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 975 "[llength $changed] cells new, resized or moved; wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results/congestion_eco${round}.rpt

# A net without guides would be left open by the router (7,870 open nets on
# run full-1's database, apparently since only the changed nets had
# guides): stop instead.
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 974 "[llength $unguided] nets have no route guides, first [lrange $unguided 0 4]"
}

detailed_route -output_drc $results/5_2_route_eco${round}_drc.rpt -verbose 1
# Rerouted nets can break antenna rules again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $results/5_2_route_eco${round}_drc.rpt -verbose 1
    incr rounds
}
if {![design_is_routed]} {
    utl::error FLW 973 "The repair round left unrouted nets"
}
global_connect
write_round

extract 5_2_route_eco${round}_after
summary "Round $round: after the repair and routing"
