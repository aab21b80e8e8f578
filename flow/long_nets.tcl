# ============================================================================
# long_nets.tcl                Slew and load on long nets after the rounds
# ============================================================================
# Usage: RESULTS=<results folder> openroad -exit -no_init -threads 12 flow/long_nets.tcl
#        [NETS_DRY=1: stop before placement and routing]
#
# Runs between the second and the third repair round (flow/eco.tcl), on
# 5_2_route.odb, and writes it again, so that round 3 repairs what this
# stage's routing changes. It repairs slew, load and the long nets of setup
# paths. The rounds repair slew and load with repair_design, which
# sees a miss on the extracted wires but places its repeaters on a Steiner
# estimate of the net. A net from one band to the other must pass the 60 um
# channel between the spine banks or run round the spine, and its routed
# wire is far longer than that estimate: in run full-9's first round a
# sg13g2_buf_2 at (1529, 510) drove one load at (1147, 1009) through 0.676 pF,
# and a sg13g2_buf_8 south of bank3 gave bank5's A_ADDR[6] 0.91 ns of slew.
# repair_design saw both nets met on its own figures, and after routing they
# missed again.
#
# Here each miss is read on the extracted wires at both corners, with the
# test inputs free, and repaired by rule:
#   - loads more than 150 um from the driver are grouped by band and by
#     distance (within 150 um of a group's first load); each group gets a
#     sg13g2_buf_4 at its centre, so that the long wire ends at one buffer
#     input and every load sees a short wire;
#   - a driver still over its load limit is a buffer or inverter: it is
#     sized up one drive strength; a register or an SRAM output gets a
#     sg13g2_buf_4 beside it that takes all its loads.
# Hold is repaired again in both modes, only the new and resized cells
# move, and every signal net is routed again on the kept guides, as in the
# rounds. The database carries a mark (this script's checksum and the
# round's mark); a database that has it already is not repaired again, and
# one with nothing to repair is written unchanged under the mark.

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cells   $flow/platforms/ihp-sg13g2/lib
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set routed  $results/5_2_route.odb
set script  [lindex [exec md5sum [info script]] 0]

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {![file exists $routed]} {
    utl::error FLW 984 "No routed database $routed"
}
read_db $routed
set block [ord::get_db_block]

# Marks. The stage runs between the second and the third repair round and
# marks its database with the checksum of this script and the second
# round's mark. Round 3 keeps its start database as 5_2_route_eco2.odb, so
# once round 3 has run, the stage is done if that copy carries the mark.
proc string_property {name} {
    set property [odb::dbStringProperty_find [ord::get_db_block] $name]
    return [expr {$property eq "NULL" ? "none" : [$property getValue]}]
}
proc int_property {name} {
    set property [odb::dbIntProperty_find [ord::get_db_block] $name]
    return [expr {$property eq "NULL" ? 0 : [$property getValue]}]
}
proc properties_of {odb} {
    set probe $::results/nets_mark.tcl
    set handle [open $probe w]
    puts $handle "read_db $odb"
    foreach name {eco_script nets_script} {
        puts $handle "set p \[odb::dbStringProperty_find \[ord::get_db_block\] $name\]"
        puts $handle "puts \"PROPERTY $name \[expr {\$p eq {NULL} ? {none} : \[\$p getValue\]}\]\""
    }
    close $handle
    set text [exec openroad -exit -no_init $probe 2>@1]
    set found {}
    foreach name {eco_script nets_script} {
        if {![regexp "PROPERTY $name (\\S+)" $text -> value]} {
            utl::error FLW 985 "Could not read the marks of $odb"
        }
        dict set found $name $value
    }
    return $found
}
set round [int_property eco_round]
if {$round >= 3} {
    set second $results/5_2_route_eco2.odb
    if {![file exists $second]} {
        utl::error FLW 985 "$routed is round $round's, and round 3's start database $second is missing"
    }
    set marks [properties_of $second]
    set mark [lindex [exec md5sum << "$script [dict get $marks eco_script]"] 0]
    if {[dict get $marks nets_script] eq $mark} {
        utl::info FLW 986 "Long nets were repaired by this script before round 3"
        exit
    }
    utl::error FLW 985 "Round 3 ran on a database without this script's long-net repair: run the rounds again from round 2"
} elseif {$round != 2} {
    utl::error FLW 985 "$routed is not round 2's database (round $round): run flow/eco.tcl rounds 1 and 2 first"
}
set mark [lindex [exec md5sum << "$script [string_property eco_script]"] 0]
if {[string_property nets_script] eq $mark} {
    utl::info FLW 986 "Long nets were repaired on this database by this script already"
    exit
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
proc write_marked {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block nets_script]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block nets_script $::mark
    write_db $::routed
}

set ::clock_tree_built 1
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
source $flow/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 \
                  sg13g2_antennanp]

# ----------------------------------------------------------------------------
# Parasitics as in the repair rounds (flow/eco.tcl, whose procedure this
# repeats): the kit's nominal OpenRCX rules, the cuts with the resistances
# of the kit's technology LEF, one extraction, capacitance scaled by 1.12 at
# slow and 0.88 at fast through each corner's SPEF unit.
# ----------------------------------------------------------------------------

# Slew and load misses are searched with 10% more wire capacitance at
# slow than the repair rounds read. Each routing of every net moves a long
# net's load by a few per cent, and a driver at its limit crosses it one
# way or the other: u_grid.bank_capture[84] and [92], which drive loads
# across the spine, read 0.62 and 0.61 pF against 0.60 after run full-12's
# round 1, were under the limit after round 2, and read 0.62 and 0.63 pF
# after the long-net stage of runs full-12 and full-13, whose later rounds
# can only size such a driver, and it has no stronger variant.
set ::wire_margin 1.10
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
            utl::error FLW 987 "no resistance for cut layer $layer"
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
        utl::error FLW 988 "No '*C_UNIT 1 PF' line in the extracted SPEF $raw"
    }
    set ::corner_spefs {}
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set spef $::results/${name}_$corner.spef
        set handle [open $spef w]
        puts -nonewline $handle [string map [list "*C_UNIT @ PF" "*C_UNIT $factor PF"] $text]
        close $handle
        dict set ::corner_spefs $corner $spef
    }
    # The slow corner with the margin on the wire capacitance, for the
    # search for slew and load misses
    set handle [open $::results/${name}_margin.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT @ PF" \
        "*C_UNIT [expr {1.12 * $::wire_margin}] PF"] $text]
    close $handle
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
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators -format end
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Misses on the extracted wires
# ----------------------------------------------------------------------------

extract 5_2_route_nets_before
summary "Long nets: before the repair"

# Pins over their slew or load limit, with the test inputs free as in the
# rounds' slew and load repair. The report is read line by line, and a line
# that names a pin and is not understood stops the stage.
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
                utl::error FLW 989 "violation outside a section: '$line'"
            }
            lappend $kind $name
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 989 "line not understood: '$line'"
        }
    }
    set slew [lsort -unique $slew]
    set load [lsort -unique $load]
    if {[llength $slew] != $slew_count || [llength $load] != $load_count} {
        utl::error FLW 989 [format "report gave %d slew and %d load misses, the counts %d and %d" \
                                [llength $slew] [llength $load] $slew_count $load_count]
    }
    return [list $slew $load]
}

read_spef -corner slow $results/5_2_route_nets_before_margin.spef
lassign [violations] slew_pins load_pins
read_corner_spefs
utl::info FLW 995 [format "%d slew and %d load misses on the extracted wires, with %.0f%% more wire capacitance at slow" \
                       [llength $slew_pins] [llength $load_pins] [expr {($::wire_margin - 1) * 100}]]

# Drivers of long nets on the paths within the rounds' setup margin. The
# rounds size cells only, and a gate with no stronger variant cannot be
# sized: in run full-9's first round an sg13g2_o21ai_1 in the north band
# drove 0.111 pF across the spine to a repeater, 1.33 ns of the worst path
# (-0.595 ns, u_project.s2_tag_copy[32] to p_high[25]). Such a driver gets a
# strong buffer beside it, a weak buffer is made strong.
# Every signal net longer than 200 um (half perimeter) whose driver's
# worst path is within the margin is taken. Run full-12 took only the
# drivers on the worst path to each endpoint: it buffered _51391_ (an
# sg13g2_xnor2_1 into u_project.s2_partial[65]), and the next path to the
# same register, through _51156_ (an sg13g2_xnor2_1 driving 0.094 pF),
# then held setup at -0.352 ns, beside _51273_ (0.083 pF) and
# u_label.cell_record[48] (0.609 pF), which the rounds after it cannot
# size. The drivers are read into names first, since a pin may not be read
# once a change has updated the timing.
set setup_margin 0.15
set long_hpwl    200.0
proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}
set setup_drivers {}
set long_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[net_hpwl $net] <= $long_hpwl} continue
    incr long_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin  [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            utl::error FLW 995 "no single timing pin for $name"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            utl::error FLW 995 "slack of $name not understood: '$slack'"
        }
        if {$slack < $setup_margin} {
            dict set setup_drivers [get_full_name $pin] [$net getName]
        }
    }
}
utl::info FLW 995 [format "%d signal nets longer than %.0f um, %d of their drivers within %.2f ns of setup" \
                       $long_nets $long_hpwl [dict size $setup_drivers] $setup_margin]

if {[llength $slew_pins] == 0 && [llength $load_pins] == 0 && [dict size $setup_drivers] == 0} {
    utl::info FLW 995 "Nothing to repair: the database is written unchanged"
    write_start_unchanged $routed $routed [list String nets_script $mark]
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set far [expr {150 * $dbu}]
# The bands: south of the lower spine row, north of the upper one
set spine_south ""
set spine_north ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
        [regexp {bank\\?\[?([2-5])} [$inst getName]]} {
        set box [$inst getBBox]
        if {$spine_south eq "" || [$box yMin] < $spine_south} { set spine_south [$box yMin] }
        if {$spine_north eq "" || [$box yMax] > $spine_north} { set spine_north [$box yMax] }
    }
}
if {$spine_south eq ""} {
    utl::error FLW 996 "no spine banks found"
}
# A pin on a bank's edge belongs to the band that it faces.
proc band {y} {
    set edge [expr {[$::block getDbUnitsPerMicron]}]
    expr {$y < $::spine_south + $edge ? "south" : ($y > $::spine_north - $edge ? "north" : "spine")}
}

proc pin_location {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm ne "NULL" && $iterm ne ""} {
        set box [$iterm getBBox]
    } elseif {$bterm ne "NULL" && $bterm ne ""} {
        set box [$bterm getBBox]
    } else {
        utl::error FLW 996 "no database pin for [get_full_name $pin]"
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

set buffer_cell sg13g2_buf_4
set stronger {
    sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4
    sg13g2_inv_4 sg13g2_inv_8  sg13g2_inv_8 sg13g2_inv_16
}

# Nets to repair: the net of each pin over its slew limit and of each
# driver over its load limit. A driver over its load limit that is not a
# buffer or inverter (a register, an SRAM output) gets a buffer beside it
# for all its loads; on every other net the far loads are grouped.
set nets {}
set beside {}
foreach name [concat $slew_pins $load_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::error FLW 997 "$name is over a limit and is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        utl::error FLW 997 "$name is over a limit and has no net"
    }
    set net_name [get_full_name $net]
    if {$name in $load_pins && [get_property $pin direction] eq "output" &&
        ![dict exists $stronger [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set beside $net_name $pin
    }
    dict set nets $net_name 1
}

set inserted 0
set resized  0
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

# Every insertion is made on the extracted wires, before any estimate:
# insert_buffer stops at EST-0104 once placement estimates and extracted
# wires are mixed.
set index 0
foreach net_name [dict keys $nets] {
    set net    [get_nets $net_name]
    set driver [net_driver $net]
    if {$driver eq ""} {
        utl::error FLW 997 "$net_name is over a limit and has no driver"
    }
    lassign [pin_location $driver] dx dy
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[dict exists $beside $net_name]} {
        incr index
        set name long_net_buf_$index
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $loads \
            -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
            -buffer_name $name -net_name long_net_$index
        incr inserted
        utl::info FLW 998 "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name]): its [llength $loads] loads behind $name beside it"
        continue
    }
    # Far loads, grouped by band and distance
    set groups {}
    foreach pin $loads {
        lassign [pin_location $pin] x y
        if {abs($x - $dx) + abs($y - $dy) <= $far} continue
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] gband gx gy members
            if {$gband eq [band $y] && abs($x - $gx) + abs($y - $gy) <= $far} {
                lappend members $pin
                lset groups $g [list $gband $gx $gy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [band $y] $x $y [list $pin]]
        }
    }
    foreach group $groups {
        lassign $group gband gx gy members
        set sum_x 0
        set sum_y 0
        foreach pin $members {
            lassign [pin_location $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {double($sum_x) / [llength $members] / $dbu}]
        set cy [expr {double($sum_y) / [llength $members] / $dbu}]
        incr index
        set name long_net_buf_$index
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $members \
            -location [list $cx $cy] -buffer_name $name -net_name long_net_$index
        incr inserted
        utl::info FLW 998 [format "%s: %d loads in the %s band at (%.0f, %.0f) behind %s" \
                               $net_name [llength $members] $gband $cx $cy $name]
    }
}

# A buffer or inverter over its load limit still drives the long wire, now
# to the group buffers: it is sized up one drive strength.
foreach name $load_pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} continue
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $stronger $master]} continue
    replace_cell [get_full_name $cell] [dict get $stronger $master]
    incr resized
    utl::info FLW 998 "[get_full_name $cell]: $master sized to [dict get $stronger $master]"
}
# Drivers of long nets on setup paths: a buffer or inverter below the
# strongest but one is made sg13g2_buf_8 or sg13g2_inv_8; any other driver
# (a gate, a register, an SRAM output) gets an sg13g2_buf_8 beside it for
# all its loads. A driver whose net this stage split or sized already is
# left as it is.
set strong {
    sg13g2_buf_1 sg13g2_buf_8  sg13g2_buf_2 sg13g2_buf_8  sg13g2_buf_4 sg13g2_buf_8
    sg13g2_inv_1 sg13g2_inv_8  sg13g2_inv_2 sg13g2_inv_8  sg13g2_inv_4 sg13g2_inv_8
}
set unchanged {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set setup_sized    0
set setup_inserted 0
dict for {name net_name} $setup_drivers {
    if {[dict exists $nets $net_name]} continue
    set pin    [get_pins $name]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $unchanged} continue
    if {[dict exists $strong $master]} {
        replace_cell [get_full_name $cell] [dict get $strong $master]
        incr setup_sized
        utl::info FLW 998 "[get_full_name $cell]: $master sized to [dict get $strong $master] (setup, net $net_name)"
        continue
    }
    lassign [pin_location $pin] x y
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
    incr index
    set buf_name long_net_buf_$index
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buf_name -net_name long_net_$index
    incr setup_inserted
    utl::info FLW 998 "$name ($master): its [llength $loads] loads behind $buf_name beside it (setup)"
}
utl::info FLW 999 "$inserted buffers inserted, $resized drivers sized up for slew and load; $setup_inserted buffers inserted, $setup_sized drivers sized up for setup"

# Hold in both modes: the new nets on placement estimates; a split net keeps
# its extracted wire, to all its old loads, until it is routed again.
estimate_parasitics -placement
read_corner_spefs
repair_timing -hold -hold_margin 0.03 -verbose
read_sdc $root/constraints/bev_fusion_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.03 -verbose
read_sdc $root/constraints/bev_fusion_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports core_rst_n]
unset_case_analysis [get_ports fabric_rst_n]
summary "Long nets: after the repair, new nets on placement estimates, split nets on their old wires"
if {[info exists ::env(NETS_DRY)]} {
    utl::info FLW 999 "NETS_DRY set: the stage stops before placement and routing"
    exit
}

# ----------------------------------------------------------------------------
# Placement and routing, as in the repair rounds
# ----------------------------------------------------------------------------

# Only new and resized cells move: the others are locked while the rows are
# legalised, and placed again after.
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
utl::info FLW 999 "$changed cells new or resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 999 "wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results/congestion_nets.rpt

set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 996 "[llength $unguided] nets have no route guides, first [lrange $unguided 0 4]"
}

detailed_route -output_drc $results/5_2_route_nets_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $results/5_2_route_nets_drc.rpt -verbose 1
    incr rounds
}
if {![design_is_routed]} {
    utl::error FLW 996 "The long-net repair left unrouted nets"
}
global_connect
write_marked

extract 5_2_route_nets_after
summary "Long nets: after the repair and routing"
