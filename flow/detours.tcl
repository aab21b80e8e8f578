# ============================================================================
# detours.tcl                  Weak drivers on detoured and mid-length nets
# ============================================================================
# Usage: RESULTS=<results folder> openroad -exit -no_init -threads 12 flow/detours.tcl
#        [DETOURS_DRY=1: report the nets and stop before any change]
#
# Runs after the fourth repair round (flow/eco.tcl) on 5_2_route.odb and
# writes it again. A net whose pins lie close together can still be routed
# far round a crowded column: in run full-16, _39946_ (an sg13g2_a221oi_1
# beside bank4 to one sg13g2_nand2_1 75 um north) took 0.146 pF of wire on
# a global-route guide 300 um west and back, and read 2.90 ns of slew
# against 2.51 ns after every round. The rounds keep the guides of nets they
# do not change, and the long-net stage groups only loads more than 150 um
# from the driver, so neither touches such a net. Here each driver over its
# slew or load limit on the extracted wires, whose loads all lie within
# 150 um of it and whose routed wire spans a box over three times its pins'
# half perimeter and 200 um larger, gets an sg13g2_buf_8 beside it that
# takes all its loads. The drivers of nets over 150 um, or with over 200 um
# of wire, on paths within the setup margin are treated as the long-net
# stage treats longer ones (below). Only new and resized cells move. The
# database carries a mark (this script's checksum and the round's mark),
# and one that meets every limit or has nothing to repair is written
# unchanged under it.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cells   $flow/platforms/ihp-sg13g2/lib
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set routed  $results/5_2_route.odb
set script  [lindex [exec md5sum [info script]] 0]
set dry     [info exists ::env(DETOURS_DRY)]

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {![file exists $routed]} {
    utl::error FLW 900 "No routed database $routed"
}

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

# The stage keeps its start database, round 4's, as 5_2_route_eco4.odb and
# writes 5_2_route.odb. Once it has run, a changed script starts again from
# that copy.
set kept $results/5_2_route_eco4.odb
proc properties_of {odb} {
    set probe $::results/detours_mark.tcl
    set handle [open $probe w]
    puts $handle "read_db $odb"
    puts $handle {set p [odb::dbIntProperty_find [ord::get_db_block] eco_round]}
    puts $handle {puts "PROPERTY eco_round [expr {$p eq {NULL} ? 0 : [$p getValue]}]"}
    foreach name {eco_script detour_script} {
        puts $handle "set p \[odb::dbStringProperty_find \[ord::get_db_block\] $name\]"
        puts $handle "puts \"PROPERTY $name \[expr {\$p eq {NULL} ? {none} : \[\$p getValue\]}\]\""
    }
    close $handle
    set text [exec openroad -exit -no_init $probe 2>@1]
    set found {}
    foreach name {eco_round eco_script detour_script} {
        if {![regexp "PROPERTY $name (\\S+)" $text -> value]} {
            utl::error FLW 900 "Could not read the marks of $odb"
        }
        dict set found $name $value
    }
    return $found
}
set marks [properties_of $routed]
set mark  [lindex [exec md5sum << "$script [dict get $marks eco_script]"] 0]
if {[dict get $marks detour_script] eq $mark} {
    utl::info FLW 902 "Detours were repaired on this database by this script already"
    exit
}
if {[dict get $marks detour_script] eq "none"} {
    if {[dict get $marks eco_round] != 4 && !$dry} {
        utl::error FLW 901 "$routed is round [dict get $marks eco_round]'s database, not round 4's: run flow/eco.tcl rounds 1 to 4 first"
    }
    if {!$dry} {
        file copy -force $routed $kept
    }
    set start $routed
} else {
    if {![file exists $kept] ||
        [dict get [properties_of $kept] eco_script] ne [dict get $marks eco_script]} {
        utl::error FLW 901 "$routed carries an older detour repair, and round 4's database $kept is missing or not its start"
    }
    set start $kept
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
read_db $start
set block [ord::get_db_block]

proc write_marked {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block detour_script]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block detour_script $::mark
    write_db $::routed
}

set ::clock_tree_built 1
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
source $flow/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics as in the repair rounds (flow/eco.tcl): the kit's nominal
# OpenRCX rules, the cuts with the resistances of the kit's technology LEF,
# capacitance scaled by 1.12 at slow and 0.88 at fast
# ----------------------------------------------------------------------------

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
            utl::error FLW 903 "no resistance for cut layer $layer"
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
        utl::error FLW 904 "No '*C_UNIT 1 PF' line in the extracted SPEF $raw"
    }
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set spef $::results/${name}_$corner.spef
        set handle [open $spef w]
        puts -nonewline $handle [string map [list "*C_UNIT @ PF" "*C_UNIT $factor PF"] $text]
        close $handle
        read_spef -corner $corner $spef
    }
}
proc summary {title} {
    puts "== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators -format end
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

extract 5_2_route_detours_before
summary "Detours: before the repair"

# A database that already meets setup and hold in both modes and has no
# slew or load miss with the test inputs free is written unchanged: the
# stage's buffers on paths within the setup margin, and routing every net
# again, can lose more than they gain. Run full-17's round 4 met every limit
# (setup +0.077 ns); the stage's buffers on its 0.15 ns margin read
# -0.076 ns before routing.
set met_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set met_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
read_sdc $root/constraints/bev_fusion_shift.sdc
set_propagated_clock [all_clocks]
set met_shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set met_slew  [sta::max_slew_violation_count]
set met_load  [sta::max_capacitance_violation_count]
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
utl::info FLW 914 [format "setup %.3f ns, hold %.3f ns, shift hold %.3f ns; %d slew and %d load misses" \
                       $met_setup $met_hold $met_shift $met_slew $met_load]
if {!$dry && $met_setup >= 0 && $met_hold >= 0 && $met_shift >= 0 && $met_slew == 0 && $met_load == 0} {
    utl::info FLW 908 "Every limit is met: the database is written unchanged"
    write_start_unchanged $start $routed [list String detour_script $mark]
    exit
}

# ----------------------------------------------------------------------------
# Detoured nets over a limit
# ----------------------------------------------------------------------------

set dbu    [$block getDbUnitsPerMicron]
set near   150.0
set ratio  3.0
set excess 200.0

# Pins over their slew or load limit, with the test inputs free as in the
# rounds' repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -format end
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set pins {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
        utl::error FLW 905 "line not understood: '$line'"
    }
}
if {[llength [lsort -unique $pins]] < [tcl::mathfunc::max {*}$counts]} {
    utl::error FLW 905 "report gave [llength [lsort -unique $pins]] pins, the counts $counts"
}

# Half perimeter of the box that a net's routed wire spans
proc wire_span {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set xs {}
    set ys {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return 0
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
          ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}
# Length of a net's routed wire, from its path segments
proc wire_length {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set last   {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $last] == 2} {
                lassign $last lx ly
                incr length [expr {abs($x - $lx) + abs($y - $ly)}]
            }
            set last [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $length
}
proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set detoured {}
foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::error FLW 906 "$name is over a limit and is not a pin"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [dict exists $detoured [$net getName]]} continue
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
    lassign [center $driver] dx dy
    set xs [list $dx]
    set ys [list $dy]
    set far 0
    foreach iterm $loads {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
        if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $near} {
            set far 1
        }
    }
    if {$far || [$net getWire] eq "NULL"} continue
    set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set span [expr {[wire_span $net] / double($dbu)}]
    if {$span > $ratio * $hpwl && $span > $hpwl + $excess} {
        dict set detoured [$net getName] [list $driver $loads $dx $dy]
        utl::info FLW 907 [format "%s: %s over a limit, %d loads within %.0f um, its wire spans %.0f um for a half perimeter of %.0f um" \
                               [$net getName] $name [llength $loads] $near $span $hpwl]
    }
}
utl::info FLW 907 "[llength [lsort -unique $pins]] pins over a limit, [dict size $detoured] detoured nets among their nets"

# Drivers of nets over 150 um (half perimeter) or with over 200 um of
# routed wire on the paths within the rounds' setup margin. The long-net
# stage takes drivers of nets from 200 um up before round 3, and the rounds
# only size cells: in run full-16, _51526_, an sg13g2_xnor2_1 into
# u_project.s2_partial[135], drove a net of 197 um through 0.054 pF
# (0.67 ns), and the path held -0.30 ns through rounds 3 and 4; after a
# buffer beside it the path to s2_partial[134] still lost 0.65 ns in
# _51586_, an sg13g2_xor2_1 driving 0.056 pF over a shorter span. A buffer
# or inverter below the strongest but one is made sg13g2_buf_8 or
# sg13g2_inv_8, any other driver gets an sg13g2_buf_8 beside it for all its
# loads. The drivers are read into names first.
set setup_margin 0.15
set mid_hpwl     150.0
set mid_wire     200.0
set strong {
    sg13g2_buf_1 sg13g2_buf_8  sg13g2_buf_2 sg13g2_buf_8  sg13g2_buf_4 sg13g2_buf_8
    sg13g2_inv_1 sg13g2_inv_8  sg13g2_inv_2 sg13g2_inv_8  sg13g2_inv_4 sg13g2_inv_8
}
set unchanged {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set setup_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $detoured [$net getName]]} continue
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [llength $xs] < 2 || [llength [$net getBTerms]] > 0} continue
    set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$hpwl <= $mid_hpwl &&
        ([$net getWire] eq "NULL" || [wire_length $net] / double($dbu) <= $mid_wire)} continue
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 912 "no single timing pin for $name"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        utl::error FLW 912 "slack of $name not understood: '$slack'"
    }
    if {$slack < $setup_margin &&
        [[[$driver getInst] getMaster] getName] ni $unchanged} {
        dict set setup_drivers [get_full_name $pin] [list [$net getName] $hpwl $slack]
        utl::info FLW 912 [format "%s (%s): net %s of %.0f um, slack %.3f ns" [get_full_name $pin] \
                               [[[$driver getInst] getMaster] getName] [$net getName] $hpwl $slack]
    }
}
utl::info FLW 912 [format "%d drivers of nets over %.0f um or with over %.0f um of wire within %.2f ns of setup" \
                       [dict size $setup_drivers] $mid_hpwl $mid_wire $setup_margin]

if {$dry} {
    utl::info FLW 908 "DETOURS_DRY set: the stage stops before any change"
    exit
}
if {[dict size $detoured] == 0 && [dict size $setup_drivers] == 0} {
    utl::info FLW 908 "Nothing to repair: the database is written unchanged"
    write_start_unchanged $start $routed [list String detour_script $mark]
    exit
}

# ----------------------------------------------------------------------------
# Repair, placement and routing
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

set index 0
set changed_nets {}
dict for {net_name entry} $detoured {
    lassign $entry driver loads dx dy
    set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr index
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $load_pins \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name detour_${index}_buf -net_name detour_${index}_net
    # insert_buffer may append a number to the names that it is given, so
    # the new cell and its nets are found by prefix.
    set buffer ""
    foreach inst [$block getInsts] {
        if {[string match detour_${index}_buf* [$inst getName]] && ![dict exists $before [$inst getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 910 "no buffer detour_${index}_buf after the insertion on $net_name"
    }
    lappend changed_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]
    utl::info FLW 909 "$net_name: [llength $loads] loads behind [$buffer getName] beside [[$driver getInst] getName]"
}

set setup_sized    0
set setup_inserted 0
dict for {name entry} $setup_drivers {
    lassign $entry net_name hpwl slack
    set pin    [get_pins $name]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $strong $master]} {
        replace_cell [get_full_name $cell] [dict get $strong $master]
        incr setup_sized
        utl::info FLW 913 [format "%s: %s sized to %s (net %s, %.0f um, slack %.3f ns)" \
                               [get_full_name $cell] $master [dict get $strong $master] $net_name $hpwl $slack]
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center $iterm] x y
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
    incr index
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name detour_${index}_buf -net_name detour_${index}_net
    incr setup_inserted
    utl::info FLW 913 [format "%s (%s): its %d loads behind a buffer beside it (net %s, %.0f um, slack %.3f ns)" \
                           $name $master [llength $loads] $net_name $hpwl $slack]
}
utl::info FLW 913 "[dict size $detoured] buffers for detoured nets; $setup_inserted buffers inserted, $setup_sized drivers sized up for setup"

# Hold in both modes: the new nets on placement estimates, a split net on
# its old wire until it is routed again, as in the long-net stage
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_2_route_detours_before_$corner.spef
}
repair_timing -hold -hold_margin 0.03 -verbose
read_sdc $root/constraints/bev_fusion_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.03 -verbose
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
summary "Detours: after the repair, new nets on placement estimates, split nets on their old wires"

# Only new and resized cells move: the others are locked while the rows are
# legalised, and placed again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets lose their guides, so that the global route finds them
# a path afresh. Every signal net loses its wire and is routed again on its
# guides, as in the rounds: the detailed router read back the routed wires
# of a kept net as non-orthogonal segments at SRAM and port pins
# (DRT-1010) and stopped.
foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 910 "net $net_name is missing after the repair"
    }
    $net clearGuides
}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 910 "wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results/congestion_detours.rpt
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 910 "[llength $unguided] nets have no route guides, first [lrange $unguided 0 4]"
}

detailed_route -output_drc $results/5_2_route_detours_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $results/5_2_route_detours_drc.rpt -verbose 1
    incr rounds
}
if {![design_is_routed]} {
    utl::error FLW 911 "The detour repair left unrouted nets"
}
global_connect
write_marked

extract 5_2_route_detours_after
summary "Detours: after the repair and routing"
