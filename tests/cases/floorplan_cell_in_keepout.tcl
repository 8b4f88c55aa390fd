# Bad database for the floorplan check: one standard cell moved into the keep-out (must fail).
#   FLOORPLAN_DB=build/flow/placed.odb BAD_DB=build/flow/bad_keepout.odb openroad -no_init -exit tests/cases/floorplan_cell_in_keepout.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} break
}
$inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
write_db $::env(BAD_DB)
