# ============================================================================
# macro_diodes.tcl             Antenna diodes beside the SRAM pins and their gates
# ============================================================================
# Usage: RESULTS=<results folder> openroad -exit -no_init -threads 12 flow/macro_diodes.tcl
#        [DIODES_DRY=1: place the diodes, report them and stop before routing]
#
# Runs after the detour stage (flow/detours.tcl) on 5_2_route.odb and writes
# it again. check_antennas sees an SRAM input pin as a gate with the area of
# its LEF and no metal, but the macro's own wire from the pin to its gates
# is metal of the same net when the layers are etched: on the GDS, with the
# macros' metal and gates, the kit's antenna rule (ratio 200) counted 236 on
# Metal4 at bank0's A_ADDR[0]. A diode or driver protects the net only from
# the first metal that joins it to the gate. Every SRAM input pin whose net
# a logic cell drives therefore gets an sg13g2_antennanp of its own beside
# the pin, in the first row outside the macro's halo under the pin, so that
# the short route from the pin (Metal2) to the diode joins it at Metal2 or
# Metal3. An input tied off has its tie cell there already (flow/
# tie_cells.tcl, within 20 um of the pin), whose output diffusion protects
# it in the same way. Each standard-cell gate that an SRAM output drives
# gets a diode beside it as well: the macro's driver joins the net only
# from the layer of the macro's own wire to the pin, so the routed metal
# below that layer reaches the gate with no diffusion.
#
# After routing, repair_antennas puts diodes on the nets that break the
# rule on the database's model, and then on those within 20% of it.
#
# Only the diodes move: every other cell is locked while the rows are
# legalised. Every signal net loses its wire and is routed again on its
# guides, the nets with a diode on new ones, as in the repair rounds. The
# database carries a mark (this script's checksum and the detour stage's
# mark); once the stage has run, a changed script starts again from the
# detour stage's database, kept as 5_2_route_detours.odb.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cells   $flow/platforms/ihp-sg13g2/lib
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set routed  $results/5_2_route.odb
set kept    $results/5_2_route_detours.odb
set script  [lindex [exec md5sum [info script]] 0]
set dry     [info exists ::env(DIODES_DRY)]
set diode_master sg13g2_antennanp
set halo_um 10.0

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {![file exists $routed]} {
    utl::error FLW 1000 "No routed database $routed"
}

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

proc properties_of {odb} {
    set probe $::results/diodes_mark.tcl
    set handle [open $probe w]
    puts $handle "read_db $odb"
    foreach name {detour_script diode_script} {
        puts $handle "set p \[odb::dbStringProperty_find \[ord::get_db_block\] $name\]"
        puts $handle "puts \"PROPERTY $name \[expr {\$p eq {NULL} ? {none} : \[\$p getValue\]}\]\""
    }
    close $handle
    set text [exec openroad -exit -no_init $probe 2>@1]
    set found {}
    foreach name {detour_script diode_script} {
        if {![regexp "PROPERTY $name (\\S+)" $text -> value]} {
            utl::error FLW 1001 "Could not read the marks of $odb"
        }
        dict set found $name $value
    }
    return $found
}
set marks [properties_of $routed]
if {[dict get $marks detour_script] eq "none"} {
    utl::error FLW 1002 "$routed carries no detour stage mark: run flow/detours.tcl first"
}
set mark [lindex [exec md5sum << "$script [dict get $marks detour_script]"] 0]
if {[dict get $marks diode_script] eq $mark} {
    utl::info FLW 1003 "The SRAM input diodes were placed on this database by this script already"
    exit
}
if {[dict get $marks diode_script] eq "none"} {
    if {!$dry} {
        file copy -force $routed $kept
    }
    set start $routed
} else {
    if {![file exists $kept] ||
        [dict get [properties_of $kept] detour_script] ne [dict get $marks detour_script] ||
        [dict get [properties_of $kept] diode_script] ne "none"} {
        utl::error FLW 1004 "$routed carries an older diode stage, and the detour stage's database $kept is missing or not its start"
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
            utl::error FLW 1005 "no resistance for cut layer $layer"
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
        utl::error FLW 1006 "No '*C_UNIT 1 PF' line in the extracted SPEF $raw"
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

# ----------------------------------------------------------------------------
# The SRAM inputs and their diodes
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $diode_master]
if {$master eq "NULL"} {
    utl::error FLW 1007 "No master $diode_master"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($halo_um * $dbu)}]
set width [$master getWidth]

# Each logic-driven input pin of each SRAM, with the spot under it just
# outside the halo of the macro edge that carries it
set wanted {}
set outputs {}
set tied 0
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    incr macro_count
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $iterm
            continue
        }
        if {[$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1008 "[$inst getName]/[$mterm getName] is not connected"
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        if {$driver eq "" && [llength [$net getBTerms]] == 0} {
            utl::error FLW 1009 "Net [$net getName] of [$inst getName]/[$mterm getName] has no driver"
        }
        if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} {
            incr tied
            continue
        }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
            [list [expr {$py - [$box yMin]}] south] \
            [list [expr {[$box yMax] - $py}] north] \
            [list [expr {$px - [$box xMin]}] west] \
            [list [expr {[$box xMax] - $px}] east]]
        switch [lindex [lsort -integer -index 0 $edges] 0 1] {
            south { set tx [expr {$px - $width / 2}]; set ty [expr {[$box yMin] - $halo - $row_height}] }
            north { set tx [expr {$px - $width / 2}]; set ty [expr {[$box yMax] + $halo}] }
            west  { set tx [expr {[$box xMin] - $halo - $width}]; set ty [expr {$py - $row_height / 2}] }
            east  { set tx [expr {[$box xMax] + $halo}]; set ty [expr {$py - $row_height / 2}] }
        }
        lappend wanted [list input $iterm $net $px $py $tx $ty]
    }
}
if {$macro_count != 8} {
    utl::error FLW 1010 "Expected eight SRAM macros, found $macro_count"
}
set inputs [llength $wanted]
utl::info FLW 1011 "$inputs SRAM input pins driven by logic get a diode; $tied tied-off inputs have their tie cell"

# Each gate that an SRAM output drives: the macro's driver joins the net
# only from the layer of the macro's own wire, so the routed metal below
# it reaches the gate with no diffusion. The diode starts at the right
# edge of the gate's cell, and the legaliser takes it to the nearest free
# site.
set unconnected 0
foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        incr unconnected
        continue
    }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] getName] in $macros} continue
        set pin [$sink getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$inst getBBox]
        lappend wanted [list output $sink $net $px $py [$box xMax] [$box yMin]]
    }
}
utl::info FLW 1018 "[expr {[llength $wanted] - $inputs}] gates driven by [expr {[llength $outputs] - $unconnected}] SRAM outputs get a diode ($unconnected outputs unconnected)"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

set index 0
set diodes {}
set changed_nets {}
foreach entry $wanted {
    lassign $entry kind iterm net px py tx ty
    set name [expr {$kind eq "input" ? "macro_diode_$index" : "macro_out_diode_$index"}]
    incr index
    if {[dict exists $before $name]} {
        utl::error FLW 1012 "An instance $name exists already"
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $tx $ty
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $kind $diode $iterm $px $py]
    lappend changed_nets [$net getName]
}

# Only the diodes move: the other cells are locked while the rows are
# legalised, and placed again after.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance from each pin to its diode's pin
foreach group {input output} {
    set count 0
    set farthest 0.0
    set far_name ""
    set total 0.0
    set over 0
    foreach entry $diodes {
        lassign $entry kind diode iterm px py
        if {$kind ne $group} continue
        incr count
        set a [[$diode findITerm A] getBBox]
        set d [expr {(abs(([$a xMin] + [$a xMax]) / 2 - $px) + abs(([$a yMin] + [$a yMax]) / 2 - $py)) / double($dbu)}]
        set total [expr {$total + $d}]
        if {$d > 25.0} {
            incr over
        }
        if {$d > $farthest} {
            set farthest $d
            set far_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    utl::info FLW 1013 [format "%d diodes for SRAM %s placed: mean %.1f um from the pin, %d over 25 um, farthest %.1f um (%s)" \
                            $count [expr {$group eq "input" ? "input pins" : "output gates"}] \
                            [expr {$total / max(1, $count)}] $over $farthest $far_name]
}
if {$dry} {
    exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach net_name [lsort -unique $changed_nets] {
    [$block findNet $net_name] clearGuides
}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 1014 "wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results/congestion_diodes.rpt
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 1015 "[llength $unguided] nets have no route guides, first [lrange $unguided 0 4]"
}

detailed_route -output_drc $results/5_2_route_diodes_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $results/5_2_route_diodes_drc.rpt -verbose 1
    incr rounds
}
# The GDS counts drawn metal and gates, which differ a little from the
# LEF's figures that check_antennas reads: on run full-18's router
# database, a standard-cell gate that check_antennas passed held 200.4 on
# the GDS (runs/full-18.rst, section 3). Nets within 20% of the limit on
# the database's model therefore get diodes too.
set count [llength [$block getInsts]]
repair_antennas -ratio_margin 20
if {[llength [$block getInsts]] > $count} {
    utl::info FLW 1017 "[expr {[llength [$block getInsts]] - $count}] diodes for nets within 20% of the antenna limit"
    detailed_route -output_drc $results/5_2_route_diodes_drc.rpt -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 1016 "The diode stage left unrouted nets"
}
global_connect
set property [odb::dbStringProperty_find $block diode_script]
if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
}
odb::dbStringProperty_create $block diode_script $mark
write_db $routed

extract 5_2_route_diodes_after
summary "Diodes: after placement and routing"
