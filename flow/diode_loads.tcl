# ============================================================================
# diode_loads.tcl              Slew and load after the SRAM diode stage
# ============================================================================
# Usage: RESULTS=<results folder> openroad -exit -no_init -threads 12 flow/diode_loads.tcl
#        [LOADS_DRY=1: report the misses and the repair, and stop before
#        placement and routing]
#
# Runs after the diode stage (flow/macro_diodes.tcl) on 5_2_route.odb and
# writes it again. The diode stage gives every net at an SRAM pin new
# guides, and some of these nets come out longer: on run full-18's
# database bank0's A_DOUT[3] went from 0.049 to 0.065 pF of extracted wire,
# over the SRAM output's 0.06 pF limit, and the eight A_BM pins of bank4,
# on one sg13g2_buf_1 with eight diodes, over their 0.60 ns slew limit.
#
# Each pin over its slew or load limit on the extracted wires (test inputs
# free, wire capacitance 10% over the slow corner's, as in the long-net
# stage, flow/long_nets.tcl) is repaired by rule on the net's driver:
#   - a buffer or inverter is sized up one drive strength;
#   - any other driver (a register, a gate, an SRAM output) gets an
#     sg13g2_buf_4 beside its pin that takes all its loads; behind an SRAM
#     output the new buffer, a gate that the SRAM drives, gets an
#     sg13g2_antennanp beside it, as every such gate has.
# Only the new and resized cells move. Every signal net is routed again on
# its kept guides, the changed nets on new ones, antennas are repaired as
# in the diode stage, and the misses are read again.
#
# The database carries a mark (this script's checksum and the diode stage's
# mark); once the stage has run, a changed script starts again from the
# diode stage's database, kept as 5_2_route_diodes.odb. A database with
# nothing to repair is written unchanged under the mark.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cells   $flow/platforms/ihp-sg13g2/lib
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set routed  $results/5_2_route.odb
set kept    $results/5_2_route_diodes.odb
set script  [lindex [exec md5sum [info script]] 0]
set dry     [info exists ::env(LOADS_DRY)]
set wire_margin 1.10

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {![file exists $routed]} {
    utl::error FLW 1100 "No routed database $routed"
}

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

proc properties_of {odb} {
    set probe $::results/loads_mark.tcl
    set handle [open $probe w]
    puts $handle "read_db $odb"
    foreach name {diode_script loads_script} {
        puts $handle "set p \[odb::dbStringProperty_find \[ord::get_db_block\] $name\]"
        puts $handle "puts \"PROPERTY $name \[expr {\$p eq {NULL} ? {none} : \[\$p getValue\]}\]\""
    }
    close $handle
    set text [exec openroad -exit -no_init $probe 2>@1]
    set found {}
    foreach name {diode_script loads_script} {
        if {![regexp "PROPERTY $name (\\S+)" $text -> value]} {
            utl::error FLW 1101 "Could not read the marks of $odb"
        }
        dict set found $name $value
    }
    return $found
}
set marks [properties_of $routed]
if {[dict get $marks diode_script] eq "none"} {
    utl::error FLW 1102 "$routed carries no diode stage mark: run flow/macro_diodes.tcl first"
}
set mark [lindex [exec md5sum << "$script [dict get $marks diode_script]"] 0]
if {[dict get $marks loads_script] eq $mark} {
    utl::info FLW 1103 "Slew and load after the diode stage were repaired on this database by this script already"
    exit
}
if {[dict get $marks loads_script] eq "none"} {
    if {!$dry} {
        file copy -force $routed $kept
    }
    set start $routed
} else {
    if {![file exists $kept] ||
        [dict get [properties_of $kept] diode_script] ne [dict get $marks diode_script] ||
        [dict get [properties_of $kept] loads_script] ne "none"} {
        utl::error FLW 1104 "$routed carries an older load stage, and the diode stage's database $kept is missing or not its start"
    }
    set start $kept
}

read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
source $flow/platforms/ihp-sg13g2/setRC.tcl

proc write_marked {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block loads_script]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block loads_script $::mark
    write_db $::routed
}

# ----------------------------------------------------------------------------
# Parasitics as in the repair rounds (flow/eco.tcl): the kit's nominal
# OpenRCX rules, the cuts with the resistances of the kit's technology LEF,
# capacitance scaled by 1.12 at slow and 0.88 at fast; a third copy at slow
# with 10% more for the search for misses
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
            utl::error FLW 1105 "no resistance for cut layer $layer"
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
        utl::error FLW 1106 "No '*C_UNIT 1 PF' line in the extracted SPEF $raw"
    }
    foreach {corner factor} [list slow 1.12 fast 0.88 margin [expr {1.12 * $::wire_margin}]] {
        set spef $::results/${name}_$corner.spef
        set handle [open $spef w]
        puts -nonewline $handle [string map [list "*C_UNIT @ PF" "*C_UNIT $factor PF"] $text]
        close $handle
    }
    read_corner_spefs $name
}
proc read_corner_spefs {name} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::results/${name}_$corner.spef
    }
}
proc summary {title} {
    puts "== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    read_sdc $::root/constraints/bev_fusion_shift.sdc
    set_propagated_clock [all_clocks]
    puts "shift mode:"
    report_worst_slack -min -digits 3
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators -format end
    read_sdc $::root/constraints/bev_fusion_func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports core_rst_n]
    unset_case_analysis [get_ports fabric_rst_n]
}

# Pins over their slew or load limit, with the test inputs free. The report
# is read line by line, and a line that names a pin and is not understood
# stops the stage.
proc violations {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set slew_count [sta::max_slew_violation_count]
    set load_count [sta::max_capacitance_violation_count]
    set text [with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators -format end
    }]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set kind ""
    set slew {}
    set load {}
    foreach line [split $report \n] {
        if {[regexp {^max slew} $line]} {
            set kind slew
        } elseif {[regexp {^max capacitance} $line]} {
            set kind load
        } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            if {$kind eq ""} {
                utl::error FLW 1107 "violation outside a section: '$line'"
            }
            lappend $kind $name
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 1107 "line not understood: '$line'"
        }
    }
    set slew [lsort -unique $slew]
    set load [lsort -unique $load]
    if {[llength $slew] != $slew_count || [llength $load] != $load_count} {
        utl::error FLW 1107 [format "report gave %d slew and %d load misses, the counts %d and %d" \
                                 [llength $slew] [llength $load] $slew_count $load_count]
    }
    return [list $slew $load]
}
proc margin_violations {name} {
    read_spef -corner slow $::results/${name}_margin.spef
    set found [violations]
    read_corner_spefs $name
    return $found
}

extract 5_2_route_loads_before
summary "Loads: before the repair"
lassign [margin_violations 5_2_route_loads_before] slew_pins load_pins
utl::info FLW 1108 [format "%d slew and %d load misses on the extracted wires, with %.0f%% more wire capacitance at slow" \
                        [llength $slew_pins] [llength $load_pins] [expr {($wire_margin - 1) * 100}]]
if {[llength $slew_pins] == 0 && [llength $load_pins] == 0} {
    if {$dry} {
        exit
    }
    utl::info FLW 1109 "Nothing to repair: the database is written unchanged under the mark"
    write_marked
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}
proc pin_location {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 1110 "no database pin for [get_full_name $pin]"
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set stronger {
    sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4
    sg13g2_inv_4 sg13g2_inv_8  sg13g2_inv_8 sg13g2_inv_16
}

# The driver of the net of each pin over a limit, read into names before
# any change
set drivers {}
foreach name [concat $slew_pins $load_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::error FLW 1111 "$name is over a limit and is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        utl::error FLW 1111 "$name is over a limit and has no net"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        utl::error FLW 1111 "$name is over a limit and its net [get_full_name $net] has no driver"
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 1112 "No master sg13g2_antennanp"
}
set index 0
set changed_nets {}
dict for {name net_name} $drivers {
    set pin    [get_pins $name]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $stronger $master]} {
        replace_cell [get_full_name $cell] [dict get $stronger $master]
        utl::info FLW 1113 "[get_full_name $cell]: $master sized to [dict get $stronger $master] (net $net_name)"
        foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend changed_nets [[$iterm getNet] getName]
            }
        }
        continue
    }
    lassign [pin_location $pin] x y
    # A name is a pattern to get_nets: its brackets are escaped
    set net_pattern [string map {[ \\[ ] \\]} $net_name]
    set loads [get_pins -quiet -of_objects [get_nets $net_pattern] -filter "direction == input"]
    if {[llength $loads] == 0} {
        utl::error FLW 1123 "no loads found on $net_name"
    }
    incr index
    # insert_buffer makes the names unique with a suffix: the buffer and
    # its output net are read from the instance that it returns
    set sta_buf [insert_buffer -buffer_cell sg13g2_buf_4 -net $net_pattern -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name diode_load_buf_$index -net_name diode_load_net_$index]
    set buf [sta::sta_to_db_inst $sta_buf]
    set db_net [sta::sta_to_db_net [get_nets $net_pattern]]
    if {$buf eq "NULL" || $buf eq "" || $db_net eq "NULL" || $db_net eq ""} {
        utl::error FLW 1124 "buffer or net $net_name not found after the insertion"
    }
    set buf_name [$buf getName]
    set out_net [[$buf findITerm X] getNet]
    lappend changed_nets [$db_net getName] [$out_net getName]
    if {$master ni $macros} {
        utl::info FLW 1113 "$name ($master): its [llength $loads] loads behind $buf_name beside it"
        continue
    }
    set diode [odb::dbInst_create $block $diode_master diode_load_diode_$index]
    $diode setLocation [[$buf getBBox] xMax] [[$buf getBBox] yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $db_net
    utl::info FLW 1113 "$name ($master): its [llength $loads] loads behind $buf_name beside it, with diode_load_diode_$index"
}
if {$dry} {
    utl::info FLW 1115 "LOADS_DRY set: the stage stops before placement and routing"
    exit
}

# ----------------------------------------------------------------------------
# Placement and routing, as in the diode stage
# ----------------------------------------------------------------------------

# Only new and resized cells move
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
utl::info FLW 1116 "$changed cells new or resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net_name [lsort -unique $changed_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 1117 "changed net $net_name not found"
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
utl::info FLW 1118 "wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results/congestion_loads.rpt
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 1119 "[llength $unguided] nets have no route guides, first [lrange $unguided 0 4]"
}

detailed_route -output_drc $results/5_2_route_loads_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $results/5_2_route_loads_drc.rpt -verbose 1
    incr rounds
}
set count [llength [$block getInsts]]
repair_antennas -ratio_margin 20
if {[llength [$block getInsts]] > $count} {
    utl::info FLW 1120 "[expr {[llength [$block getInsts]] - $count}] diodes for nets within 20% of the antenna limit"
    detailed_route -output_drc $results/5_2_route_loads_drc.rpt -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 1121 "The load stage left unrouted nets"
}
global_connect
write_marked

extract 5_2_route_loads_after
summary "Loads: after placement and routing"
lassign [margin_violations 5_2_route_loads_after] slew_pins load_pins
utl::info FLW 1122 [format "after the repair: %d slew and %d load misses on the extracted wires, with %.0f%% more wire capacitance at slow" \
                        [llength $slew_pins] [llength $load_pins] [expr {($wire_margin - 1) * 100}]]
