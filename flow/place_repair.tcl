# ============================================================================
# place_repair.tcl             Setup repair after placement sizing
# ============================================================================

# The stock stage repairs only slew, load and fanout here. Setup is repaired
# as well, on placement parasitics, before the cells are legalised.
estimate_parasitics -placement
repair_timing_helper -setup

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# repair_timing can string dozens of single-load rebuffer cells along one path
# and then stall on it (2 to 3 ns of the worst paths here). Such chains are
# taken out, and the paths they held are repaired again without buffering.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set next_in_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]}]
    set last_in_chain [expr {[llength $loads] == 1 && $driver ne "" && [string match rebuffer* [$driver getName]]}]
    if {$next_in_chain || $last_in_chain} {
        lappend chained [$inst getName]
    }
}

# remove_buffers with no names strips every buffer, so it runs only on a list.
utl::info FLW 920 "[llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
}

report_tns
report_wns

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Repair buffers come without supply connections, which the stock flow makes
# only for the final report. They are joined here so that every placed
# database has every cell on VDD and VSS.
global_connect
