# ============================================================================
# handoff_liberty.tcl          Read-back of a Liberty view and the SDC
# ============================================================================
# Usage: CORNER=slow|fast HANDOFF=<folder> WORK=<folder> SIGNOFF_OUT=<folder> \
#        [FAULT=1] sta -no_init -exit scripts/handoff_liberty.tcl
#
# A wrapper with the block's ports instantiates the view and is timed with
# the integration SDC, which drives the inputs with sign-off's sg13g2_buf_2
# outside the view. Each port's worst setup and hold slack must come
# within 50 ps of the flat figure of sign-off's timing report. FAULT=1
# checks a copy whose setup arcs of pt_in[135] are 0.2 ns later, which
# must fail.

set corner   $::env(CORNER)
set handoff  $::env(HANDOFF)
set work     $::env(WORK)
set signoff  $::env(SIGNOFF_OUT)
set limit_ns 0.050

proc fail {message} {
    puts "FAIL handoff_liberty: $message"
    exit 1
}

set scenes {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $scenes $corner]} {
    fail "CORNER must be slow or fast, not '$corner'"
}
set flow      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cells     $flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $scenes $corner].lib
set library   $handoff/bev_fusion_$corner.lib
set early     $handoff/bev_fusion_${corner}_early.lib
set sdc       $handoff/bev_fusion.sdc
set netlist   $handoff/bev_fusion.v
set flat      $work/flat_$corner.tsv
set reference $signoff/timing/func/[dict get $scenes $corner]/sta.tsv
foreach file [list $cells $library $early $sdc $netlist $flat $reference] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------

if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set file [open $library]
    set text [read $file]
    close $file
    set at [string first setup_rising $text [string first {pin("pt_in[135]")} $text]]
    foreach rf {rise fall} {
        set at    [expr {[string first {values("} $text $at] + 8}]
        set close [expr {[string first {")} $text $at] - 1}]
        set value [format %.5f [expr {[string range $text $at $close] + 0.2}]]
        set text  [string replace $text $at $close $value]
    }
    set library $work/bev_fusion_${corner}_fault.lib
    set file [open $library w]
    puts -nonewline $file $text
    close $file
}

# The late view times setup, the early view hold. The cells give the
# SDC's input driver.
read_liberty -max $library
read_liberty -min $early
read_liberty $cells
set cell [get_lib_cells -quiet bev_fusion_$corner/bev_fusion]
if {[llength $cell] != 1} {
    fail "$library holds no cell bev_fusion"
}

set arcs {}
set roles {setup setup hold hold "Reg Clk to Q" clock}
foreach arc_set [$cell timing_arc_sets] {
    if {![dict exists $roles [$arc_set role]]} continue
    set kind [dict get $roles [$arc_set role]]
    dict lappend arcs [[$arc_set to] name],$kind [[$arc_set from] name]
}

# Both clocks check inputs, and the pass-through has both stages
set missing {}
set checked_by {}
set launched_by {}
dict for {key froms} $arcs {
    foreach from $froms {
        if {[string match *,clock $key]} {
            dict set launched_by $from 1
        } else {
            dict set checked_by $from 1
        }
    }
}
foreach clock {core_clk fabric_clk} {
    if {![dict exists $checked_by $clock] || ![dict exists $launched_by $clock]} {
        lappend missing "arcs of clock $clock"
    }
}
for {set bit 0} {$bit < 144} {incr bit} {
    foreach key [list pt_in\[$bit\],setup pt_in\[$bit\],hold pt_out\[$bit\],clock] {
        if {![dict exists $arcs $key] || "core_clk" ni [dict get $arcs $key]} {
            lappend missing "core_clk arc of [lindex [split $key ,] 0]"
        }
    }
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# The block's ports, in the order and widths of the final netlist
set file [open $netlist]
set text [read $file]
close $file
if {![regexp {module bev_fusion \(([^;]*)\);} $text -> port_list]} {
    fail "no module bev_fusion in $netlist"
}
set ports [regsub -all {\s} $port_list ""]
set declarations {}
foreach line [split $text \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
    }
    if {[string match "*endmodule*" $line]} break
}
set connections [lmap name [split $ports ,] { string cat "." $name "(" $name ")" }]

set wrapper $work/bev_fusion_top_$corner.v
set file [open $wrapper w]
puts $file "module bev_fusion_top ($port_list);"
puts $file [join $declarations \n]
puts $file "  bev_fusion u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design bev_fusion_top

# ----------------------------------------------------------------------------
# Integration SDC
# ----------------------------------------------------------------------------

set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|read_sdc)\s} $text]} {
    fail "$sdc reads another file"
}
set bev_fusion_corner $corner
read_sdc $sdc

# ----------------------------------------------------------------------------
# Slacks at the ports
# ----------------------------------------------------------------------------

proc worst {side args} {
    set slack ""
    foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
        set value [expr {[$end slack] * 1e9}]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set wrapped {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    dict set wrapped $name,setup [worst max -from $port]
    dict set wrapped $name,hold  [worst min -from $port]
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set wrapped $name,setup [worst max -to $port]
    dict set wrapped $name,hold  [worst min -to $port]
}

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

# Sign-off reports the worst path to each endpoint. A port's figure is that
# row of its own worst endpoint. Where another start point is worse at that
# endpoint, sign-off gives no figure for the port, and the flat timing of
# the same layout that wrote the view stands in.
set rows {}
set file [open $reference]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side type - slack endpoint startpoint
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    dict set rows $endpoint,$kind [list $slack $startpoint]
}
close $file

set compared   0
set standing   0
set worst_diff 0.0
set worst_port ""
set misses     {}
set file [open $flat]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name kind flat_slack endpoint
    if {[dict get $wrapped $name,$kind] eq ""} {
        lappend missing "$kind arc of $name"
        continue
    }
    set slack $flat_slack
    set source "sign-off"
    if {![dict exists $rows $endpoint,$kind]} {
        set source "flat"
    } else {
        lassign [dict get $rows $endpoint,$kind] row_slack row_start
        if {$row_start eq $name || $endpoint eq $name} {
            set slack $row_slack
        } else {
            set source "flat"
        }
    }
    if {$source eq "flat"} {
        incr standing
    }
    incr compared
    set wrapper_slack [dict get $wrapped $name,$kind]
    set diff [expr {$wrapper_slack - $slack}]
    if {abs($diff) > abs($worst_diff)} {
        set worst_diff $diff
        set worst_port "$name $kind"
    }
    if {abs($diff) > $limit_ns} {
        lappend misses [format "%s %s %.3f against %s %.3f" $name $kind $wrapper_slack $source $slack]
    }
}
close $file

puts [format "handoff_liberty %s: %d port checks, %d from sign-off's rows, %d from flat timing" \
          $corner $compared [expr {$compared - $standing}] $standing]
puts [format "handoff_liberty %s: largest difference %.1f ps (%s)" $corner [expr {$worst_diff * 1e3}] $worst_port]
foreach miss [lrange $misses 0 19] {
    puts "  $miss"
}

if {[llength $missing]} {
    fail "[llength $missing] missing: [join [lrange $missing 0 9] {, }]"
}
if {$compared == 0} {
    fail "no port compared"
}
if {[llength $misses]} {
    fail "[llength $misses] port slacks more than [expr {$limit_ns * 1e3}] ps from the flat figures"
}
puts "PASS handoff_liberty: $corner"
