# ============================================================================
# eco.tcl                      Repair round on the routed database
# ============================================================================
# Usage: RESULTS=<results folder> openroad -exit -no_init -threads 12 flow/eco.tcl
#
# Runs between detailed routing (5_2_route.odb) and fill. The router's
# database is kept as 5_2_route_before_eco.odb, so that a second round starts
# from the router's result again; the repaired design replaces 5_2_route.odb.
# On the extracted wires at slow and fast it repairs slew and load, then
# setup, then hold in both modes, and moves only new and resized cells. It
# then routes every signal net again on the kept and the new guides, at the
# thread count that the caller pins.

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

# The repaired database carries the checksum of this script as a property.
# A router's database has none: it is kept and repaired. A database repaired
# by this same script is left alone; one repaired by an older script is
# repaired again from the router's database that was kept.
set routed $results/5_2_route.odb
set start  $results/5_2_route_before_eco.odb
set script [lindex [exec md5sum [info script]] 0]
set probe  $results/eco_mark.tcl
set handle [open $probe w]
puts $handle "read_db $routed"
puts $handle {set mark [odb::dbStringProperty_find [ord::get_db_block] eco_script]}
puts $handle {puts "ECO_MARK [expr {$mark eq {NULL} ? {none} : [$mark getValue]}]"}
close $handle
if {![regexp {ECO_MARK (\S+)} [exec openroad -exit -no_init $probe 2>@1] -> mark]} {
    utl::error FLW 977 "Could not read the mark of $routed"
}
if {$mark eq $script} {
    utl::info FLW 976 "The routed database was repaired by this script already"
    exit
}
if {$mark eq "none"} {
    file copy -force $routed $start
}
read_db $start

set ::clock_tree_built 1
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
source $flow/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 \
                  sg13g2_antennanp]

# Parasitics as in the hand-off views (doc/handoff.rst, section 2): the
# kit's nominal OpenRCX rules, the cuts with the resistances of the kit's
# technology LEF (the platform's LEF gives them none), and capacitance scaled
# by 1.12 at slow and 0.88 at fast, as in sign-off's parasitic corners. The
# cut resistances are set back afterwards, so that the database keeps its
# own. adjust_rc scales from the extracted values, not from the last scaling.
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
    extract_parasitics -ext_model_file $::kit/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach {corner factor} {slow 1.12 fast 0.88} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $::results/${name}_$corner.spef
        read_spef -corner $corner $::results/${name}_$corner.spef
    }
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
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
# changes. Setup is repaired by sizing and pin swaps alone: with parasitics
# from extraction, its rebuffering, cloning and buffer removal build trees
# from global routes and stop at RSZ-0074 (a route found to 1 of 3 pins) on
# the routed database, and without the incremental route the router's net
# callbacks crash (getPinGridPositions, addDirtyNet). Hold and load repair
# insert buffers. Nets that the repair makes are estimated from placement;
# every other net keeps its extracted parasitics.
estimate_parasitics -placement
extract 5_2_route_eco_before
summary "Before the repair round"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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

set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence "sizeup,swap" -phases "LEGACY" -verbose
repair_timing -hold -hold_margin 0.03 -verbose
# Hold of the shift mode in a pass of its own, as at global route; then the
# functional constraints again for the summary
read_sdc $root/constraints/bev_fusion_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.03 -verbose
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
# Slew and load again for the hold buffers
repair_electrical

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
global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt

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

detailed_route -output_drc $results/5_2_route_eco_drc.rpt -verbose 1
# Rerouted nets can break antenna rules again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $results/5_2_route_eco_drc.rpt -verbose 1
    incr rounds
}
if {![design_is_routed]} {
    utl::error FLW 973 "The repair round left unrouted nets"
}
global_connect
odb::dbStringProperty_create $block eco_script $script
write_db $routed

extract 5_2_route_eco_after
summary "After the repair round"
