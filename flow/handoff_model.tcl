# ============================================================================
# handoff_model.tcl            Timing model at one corner, from the pins
# ============================================================================
# Usage: CORNER=slow|fast RESULTS=<results> HANDOFF=<folder> WORK=<folder> \
#        openroad -exit -no_init flow/handoff_model.tcl

source [file join [file dirname [info script]] handoff_libraries.tcl]

read_spef $handoff/bev_fusion_$corner.spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

# The model is written without the functional SDC's port drivers, so that
# every arc counts from the pin. write_timing_model would otherwise count
# the clock port's driver into every arc. Each pin keeps the transition of
# its driver in sign-off, as measured by handoff_corner.tcl.
set file [open $work/transitions_$corner.sdc]
set transitions [read $file]
close $file
set file [open $root/constraints/bev_fusion_func.sdc]
set text [read $file]
close $file
set drivers [regexp -all -inline -line -indices {^set_driving_cell .*$} $text]
if {[llength $drivers] != 1} {
    utl::error FLW 995 "the functional SDC has [llength $drivers] set_driving_cell lines, not one"
}
set text [string replace $text {*}[lindex $drivers 0] [string trimright $transitions]]
set pins_sdc $work/func_pins_$corner.sdc
set file [open $pins_sdc w]
puts -nonewline $file $text
close $file

unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
read_sdc $pins_sdc

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The mean of early and late arrival over each clock's registers, from the
# clock's edge at its pin. The port budgets count from the register nearest
# that mean, so its own early and late arrival are kept too.
proc clock_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise $side]
    set found  {}
    while {[$paths has_next]} {
        lappend found [[$paths next] arrival]
    }
    $paths finish
    return [expr {[tcl::mathfunc::$side {*}$found] * 1e9}]
}

set file [open $work/insertion_$corner.tcl w]
foreach clock {core_clk fabric_clk} {
    set mean      [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] end]
    set early     [clock_arrival $reference min]
    set late      [clock_arrival $reference max]
    puts $file [format "set insertion(%s,%s) %.3f" $clock $corner $mean]
    puts $file [format "set reference(%s,%s) {%s %.3f %.3f}" $clock $corner \
                    [get_full_name $reference] $early $late]
    utl::info FLW 993 [format "%s at %s: mean insertion %.3f ns, %s at %.3f to %.3f ns" \
                           $clock $corner $mean [get_full_name $reference] $early $late]
}

# Reset delay from the pin to the farthest synchronizer
set resets {core_rst_n fabric_rst_n}
foreach reset $resets {
    set delay 0.0
    foreach end [find_timing_paths -from [get_ports $reset] -path_delay max -group_path_count 1] {
        set start [[[$end path] start_path] arrival]
        set delay [expr {max($delay, [$end data_arrival_time] - $start)}]
    }
    puts $file [format "set reset_delay(%s,%s) %.3f" $reset $corner [expr {$delay * 1e9}]]
}
close $file

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------

# write_timing_model sets the derates aside, so its setup and hold values
# lack the block's own OCV. Each is found again here from the worst derated
# path for every input, edge and capture clock. The values count from the
# pins, like every arc of the model.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}

set checks {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources || $name in $resets} continue
    foreach rf {rise fall} {
        foreach side {max min} {
            set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                if {![$end is_check] && ![$end is_gated_clock] && ![$end is_latch_check]} continue
                set edge    [$end target_clk_edge]
                set clock   [get_name [$edge clock]]
                set edge_rf [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
                set path    [$end path]
                set data    [expr {[$path arrival] - [[$path start_path] arrival]}]
                set latency [$end target_clk_delay]
                if {$side eq "max"} {
                    set value [expr {$data - $latency + [$end margin]}]
                    set kind  setup
                } else {
                    set value [expr {$latency + [$end margin] - $data}]
                    set kind  hold
                }
                set key [list $name $clock ${kind}_$edge_rf $rf]
                if {![dict exists $checks $key] || [dict get $checks $key] < $value} {
                    dict set checks $key $value
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# Late and early delay of each output, from the edge at the clock pin, with
# the functional SDC's 5% derate taken out
set arrivals {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] {
                if {![$end is_output_delay]} continue
                set clock [get_name [get_property $end startpoint_clock]]
                set derate [expr {$side eq "max" ? 1.05 : 0.95}]
                dict set arrivals [list $name $clock $rf $side] \
                    [expr {[[$end path] arrival] * 1e9 / $derate}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $work/model_$corner.lib
write_timing_model -library_name bev_fusion_$corner -cell_name bev_fusion $model

# Input pins get the derated checks in place of their own. Resets carry no
# arc: their bound ignores clock latency, which a check on a clock pin can't
# express, and the integration SDC gives it. The clock pins lose their clock
# tree path arcs, because OpenSTA moves every check of a macro by that delay
# while the checks here count from the pin already. The mean insertion is
# in the integration SDC instead.
proc check_groups {indent checks name} {
    set lines {}
    set groups {}
    dict for {key value} $checks {
        lassign $key port clock type rf
        if {$port ne $name} continue
        dict set groups [list $clock $type] $rf $value
    }
    foreach group [lsort [dict keys $groups]] {
        lassign $group clock type
        lappend lines "${indent}timing() \{"
        lappend lines "${indent}  related_pin : \"$clock\";"
        lappend lines "${indent}  timing_type : $type;"
        foreach rf {rise fall} {
            if {![dict exists $groups $group $rf]} continue
            set value [format %.5f [expr {[dict get $groups $group $rf] * 1e9}]]
            lappend lines "${indent}  ${rf}_constraint(scalar) \{"
            lappend lines "${indent}    values(\"$value\");"
            lappend lines "${indent}  \}"
        }
        lappend lines "${indent}\}"
    }
    return $lines
}

# Output tables of one view. write_timing_model gives only the late delay,
# so each cell_rise and cell_fall table of the early view moves to give the
# flat early delay, without derate, at the SDC's output load and the pin's
# own wire. The late tables move by the table error alone.
set sdc_load 0.010

proc at_load {indexes values load} {
    for {set point 1} {$point < [llength $indexes] - 1} {incr point} {
        if {[lindex $indexes $point] >= $load} break
    }
    lassign [lrange $indexes [expr {$point - 1}] $point] low high
    lassign [lrange $values [expr {$point - 1}] $point] low_value high_value
    return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
}

proc output_tables {block name side} {
    global arrivals sdc_load moved
    set result {}
    set clock ""
    set rf ""
    set load $sdc_load
    foreach line $block {
        if {[regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load]} {
            set load [expr {$sdc_load + $pin_load}]
        }
    }
    foreach line $block {
        if {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
        } elseif {[regexp {cell_(rise|fall)\(} $line -> rf]} {
        } elseif {[regexp {(rise|fall)_transition\(} $line]} {
            set rf ""
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> list]} {
            set indexes [split [string map {" " ""} $list] ,]
        } elseif {$rf ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent list]} {
            set values [split [string map {" " ""} $list] ,]
            set key [list $name $clock $rf $side]
            if {[dict exists $arrivals $key]} {
                set shift [expr {[dict get $arrivals $key] - [at_load $indexes $values $load]}]
                dict set moved $key $shift
                set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
                set line "${indent}values(\"[join $values ,]\");"
            }
        }
        lappend result $line
    }
    return $result
}

set file [open $model]
set lines [split [read $file] \n]
close $file
set count [llength $lines]
set moved {}
foreach side {max min} {
    set output {}
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
            if {$side eq "min"} {
                regsub {^library \((\S+)\)} $line {library (\1_early)} line
            }
            lappend output $line
            continue
        }
        set block [list $line]
        while {[incr index] < $count} {
            set line [lindex $lines $index]
            lappend block $line
            if {$line eq "$indent\}"} break
        }
        if {[lsearch -exact $block "$indent  direction : output;"] >= 0} {
            lappend output {*}[output_tables $block $name $side]
            continue
        }
        if {[lsearch -exact $block "$indent  direction : input;"] < 0} {
            lappend output {*}$block
            continue
        }
        set first [lsearch -glob $block "$indent  timing() \{"]
        if {$first < 0} {
            set first [expr {[llength $block] - 1}]
        }
        lappend output {*}[lrange $block 0 [expr {$first - 1}]]
        if {$name ni $resets && $name ni $sources} {
            lappend output {*}[check_groups "$indent  " $checks $name]
        }
        lappend output "$indent\}"
    }

    set view [expr {$side eq "max" ? "bev_fusion_$corner.lib" : "bev_fusion_${corner}_early.lib"}]
    set file [open $handoff/$view w]
    puts -nonewline $file [join $output \n]
    close $file
}

# Moves of the late tables, for the record
set file [open $work/tables_$corner.tsv w]
set largest 0.0
dict for {key shift} $moved {
    puts $file [join [list {*}$key [format %.4f $shift]] \t]
    if {[lindex $key 3] eq "max" && abs($shift) > abs($largest)} {
        set largest $shift
    }
}
close $file
utl::info FLW 994 [format "%d input checks, %d output tables, late tables moved by %.1f ps at most" \
                       [dict size $checks] [dict size $moved] [expr {$largest * 1e3}]]
