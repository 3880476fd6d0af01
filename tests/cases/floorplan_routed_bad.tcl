# Writes a copy of the routed database with wires that the floorplan check must find off their
# layers: a signal wire on M8 and one on M1, a signal via up to M8, and a clock wire on M1.
# One more net loses its wire, which the check must find unrouted.
set flow [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]
read_db $flow/route/hmt_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Each wire is appended as a path of its own, 2 um long, from a corner of the first pin on the net
proc add_wire {net layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "[$net getName] is not routed" }
    set box [[lindex [$net getITerms] 0] getBBox]
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + [ord::microns_to_dbu 2.0]}] [$box yMin]
    $encoder end
}

add_wire [$block findNet scan_en] M8
add_wire [$block findNet scan_en] M1
add_wire [$block findNet clk] M1

set net [$block findNet scan_en]
set box [[lindex [$net getITerms] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [$box xMax] [$box yMax]
$encoder addTechVia [$tech findVia VIA78]
$encoder end

set net [$block findNet rst_n]
odb::dbWire_destroy [$net getWire]

file mkdir $flow/check-routed-bad
write_db $flow/check-routed-bad/hmt_route.odb
