# ============================================================================
# port_nets.tcl                Scan input nets named after their ports
# ============================================================================
# Usage: RESULTS=<results folder> openroad -exit -no_init flow/port_nets.tcl
#
# Run full-2 was built with a port_buffers.tcl that moved each scan input
# port onto a new net and left the port's old name on the net that the
# buffer drives. The written netlist then joins that net to the port, so the
# buffer's output fights the port and its input is undriven (sign-off check
# structure). This stage renames the two nets of each such port on the
# final database, as the corrected port_buffers.tcl names them, and writes
# the database, DEF and netlist again. Wires and cells do not change.

set results $::env(RESULTS)
read_db $results/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name] || [$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    if {[$port_net getName] eq $name} continue
    set tag      [string map {[ _ ] ""} $name]
    set load_net [$block findNet $name]
    if {$load_net eq "NULL"} {
        utl::error FLW 980 "$name: no net of the port's name"
    }
    $load_net rename "port_load_$tag"
    $port_net rename $name
    incr renamed
}
utl::info FLW 981 "$renamed scan input ports given their own net names"

write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $results/6_final.v -remove_cells $physical
