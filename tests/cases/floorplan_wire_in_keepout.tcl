# Bad routed database for the floorplan check: one signal wire on M3 inside the keep-out (must fail).
#   FLOORPLAN_DB=build/route/6_final.odb BAD_DB=build/route/bad_wire.odb openroad -no_init -exit tests/cases/floorplan_wire_in_keepout.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMax] - 4000}]
set net [odb::dbNet_create $block probe_in_keepout]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x [expr {[$die yMax] - 8000}]
$encoder addPoint $x [expr {[$die yMax] - 4000}]
$encoder end
write_db $::env(BAD_DB)
