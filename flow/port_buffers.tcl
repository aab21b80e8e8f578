# ============================================================================
# port_buffers.tcl             Buffers between the scan ports and the logic
# ============================================================================

# The stock flow buffers the ports at the floorplan, when the scan ports are
# still unconnected or tied, so scan stitching joins them straight to a
# flop's SCD or Q, which sign-off counts as a port meeting logic (9 ports in
# run full-1). Each scan port gets a buffer of its own here, at the port.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set added  0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name] && ![string match {scan_out\[*\]} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set tag  [string map {[ _ ] ""} $name]
    set inst [odb::dbInst_create $block $buffer "port_buffer_$tag"]
    if {[$bterm getIoType] eq "INPUT"} {
        # The port keeps its net, whose name the netlist gives the port, and
        # the loads move to the buffer's output.
        set load_net [odb::dbNet_create $block "port_load_$tag"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $load_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $load_net
    } else {
        set port_net [odb::dbNet_create $block "port_net_$tag"]
        $bterm disconnect
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $port_net
    }
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr added
}
utl::info FLW 955 "$added scan ports buffered"
