# ============================================================================
# layout_image.tcl             Instance outlines of a database for a picture
# ============================================================================
# Usage: ODB=... BOXES=... openroad -exit -no_init scripts/layout_image.tcl, then scripts/layout_image.py

read_db $::env(ODB)
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "*fill*" [$master getName]] || [string match "*tap*" [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
close $out
