# ============================================================================
# delay_chains.tcl             Delay-buffer chains kept next to their drivers
# ============================================================================

# The tree builder's latency balancing puts each chain of delay buffers at
# one point of its tree, and some of those points lie over the spine macros.
# Legalisation then spreads a chain's buffers alternately to the rows north
# and south of the spine, so that every link of the chain crosses it (run
# full-2: 35 buffers more than 100 um from their drivers, branches up to
# 3.7 ns late once routed). Each such buffer is moved to its driver, in
# chain order, and the rows are legalised again.
#
# Not yet in the flow: on run full-2's clock-tree database it left one
# buffer over 100 um from its driver and brought the latest register clock
# from 5.32 to 4.72 ns at slow on placement parasitics (cts-3 in the table
# of runs). It is meant for the clock-tree hook ahead of the timing repair.

set block    [ord::get_db_block]
set distance [expr {100 * [$block getDbUnitsPerMicron]}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set moved 0
for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq ""} continue
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
            $inst setLocation $driver_x $driver_y
            incr changed
        }
    }
    if {$changed == 0} break
    incr moved $changed
}
utl::info FLW 965 "$moved delay-buffer moves towards their drivers"
detailed_placement
estimate_parasitics -placement
