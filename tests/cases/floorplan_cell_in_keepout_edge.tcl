# Bad database for the floorplan check: one standard cell moved just inside the keep-out's lower-left
# corner, given in um by KEEPOUT_CORNER (must fail). On fec_rx_wide the corner is the specification's
# (152.118, 57.780), and the cell lands in the band that a keep-out rebuilt as a third of the die's
# height would miss.
#   FLOORPLAN_DB=build/fec_rx_wide/flow/placed.odb BAD_DB=build/fec_rx_wide/flow/bad_keepout_edge.odb \
#     KEEPOUT_CORNER="152.118 57.78" openroad -no_init -exit tests/cases/floorplan_cell_in_keepout_edge.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(KEEPOUT_CORNER) x y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} break
}
$inst setLocation [expr {round(($x + 1.0) * $dbu)}] [expr {round(($y + 0.27) * $dbu)}]
puts "moved [$inst getName] to [expr {$x + 1.0}] [expr {$y + 0.27}] um"
write_db $::env(BAD_DB)
