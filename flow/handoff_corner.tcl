# ============================================================================
# handoff_corner.tcl           SPEF and flat port timing at one corner
# ============================================================================
# Usage: CORNER=slow|fast RESULTS=<results> HANDOFF=<folder> WORK=<folder> \
#        openroad -exit -no_init flow/handoff_corner.tcl

source [file join [file dirname [info script]] handoff_libraries.tcl]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's technology LEF gives the cuts no resistance, so each takes
# the value of the kit's own technology LEF.
set file [open $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cuts  {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        dict set cuts $layer ""
    } elseif {[dict exists $cuts $layer] && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    }
}
close $file
set tech [ord::get_db_tech]
dict for {layer ohms} $cuts {
    if {$ohms eq "" || [$tech findLayer $layer] eq "NULL"} {
        utl::error FLW 992 "no resistance for cut layer $layer"
    }
    [$tech findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor $cap_factor -gndc_factor $cap_factor
set spef $handoff/bev_fusion_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/bev_fusion_func.sdc

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set resets {core_rst_n fabric_rst_n}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Worst slack at each port with the functional SDC's drivers, as sign-off
# times the block, for the read-back of the views
proc keep_worst {name side end label} {
    global worst
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [$end slack]
    if {![dict exists $worst $name $kind] || [lindex [dict get $worst $name $kind] 0] > $slack} {
        dict set worst $name $kind [list $slack $label]
    }
}

set worst {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources || $name in $resets} continue
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
                             -group_path_count 1 -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_gated_clock] && ![$end is_latch_check]} continue
                keep_worst $name $side $end [get_full_name [$end pin]]
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] {
                if {![$end is_output_delay]} continue
                keep_worst $name $side $end $name
            }
        }
    }
}

set file [open $work/flat_$corner.tsv w]
dict for {name kinds} $worst {
    dict for {kind figure} $kinds {
        lassign $figure slack label
        puts $file [join [list $name $kind [format %.6f [expr {$slack * 1e9}]] $label] \t]
    }
}
close $file

# ----------------------------------------------------------------------------
# Pin transitions
# ----------------------------------------------------------------------------

# The transition that each input's driver gives its pin, for the model. The
# model counts its arcs from the pins but keeps sign-off's edges there,
# since its checks are scalar and can't follow a transition.
set file [open $work/transitions_$corner.sdc w]
foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            puts $file [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" \
                            $rf $side [sta::format_time [$vertex slew $rf $side] 5] [get_full_name $port]]
        }
    }
}
close $file
