# ============================================================================
# tie_cells.tcl                SRAM tie-off cells beside their pins
# ============================================================================
# The SRAMs' BIST inputs and A_DLY are tied off (doc/integration.rst), each
# pin by a tie cell of its own. Placement left these cells wherever the rows
# had room: on run full-6, bank2's tie cells stood up to 1,349 um from their
# pins, and three of those nets broke the pins' slew limit at typical and
# fast. repair_design cannot mend them, since it passes over constant nets.
#
# place_macro_ties moves each tie cell whose loads are all SRAM pins and
# whose nearest load lies more than max_um away to the row just outside the
# halo of the macro edge that carries that pin, under the pin; the caller
# legalises it. It returns the number of cells moved, and fails if a tie
# cell of that kind has no load.

proc place_macro_ties {max_um {halo_um 10.0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]]} continue
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} continue
        set loads {}
        set macro_loads 1
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set macro_loads 0
            }
            lappend loads $iterm
        }
        if {!$macro_loads || [llength [$net getBTerms]] > 0} continue
        if {[llength $loads] == 0} {
            utl::error FLW 968 "Tie cell [$inst getName] drives no load"
        }
        # The nearest load pin and the distance to it
        lassign [$inst getLocation] x y
        set best ""
        foreach iterm $loads {
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $iterm $px $py]
            }
        }
        lassign $best distance iterm px py
        if {$distance <= $max_um * $dbu} continue
        set farthest [expr {max($farthest, $distance / double($dbu))}]
        # The macro edge nearest the pin, and a spot outside its halo
        set macro [[$iterm getInst] getBBox]
        set halo  [expr {round($halo_um * $dbu)}]
        set edges [list \
            [list [expr {$py - [$macro yMin]}] south] \
            [list [expr {[$macro yMax] - $py}] north] \
            [list [expr {$px - [$macro xMin]}] west] \
            [list [expr {[$macro xMax] - $px}] east]]
        set edge [lindex [lsort -integer -index 0 $edges] 0 1]
        set width [$master getWidth]
        switch $edge {
            south { set tx [expr {$px - $width / 2}]; set ty [expr {[$macro yMin] - $halo - $row_height}] }
            north { set tx [expr {$px - $width / 2}]; set ty [expr {[$macro yMax] + $halo}] }
            west  { set tx [expr {[$macro xMin] - $halo - $width}]; set ty [expr {$py - $row_height / 2}] }
            east  { set tx [expr {[$macro xMax] + $halo}]; set ty [expr {$py - $row_height / 2}] }
        }
        $inst setLocation $tx $ty
        $inst setPlacementStatus PLACED
        incr moved
    }
    utl::info FLW 967 [format "%d SRAM tie cells moved beside their pins (farthest was %.1f um away)" \
                           $moved $farthest]
    return $moved
}
