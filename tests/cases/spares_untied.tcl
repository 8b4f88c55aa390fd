# Bad database for the spare check: input A of spare_0_nand2_0 moved off its tie net onto a logic net, dont_touch kept (must fail)
#   SPARES_DB=build/fec_rx_1000b/flow/placed.odb BAD_DB=build/checks/spares_untied.odb openroad -no_init -exit tests/cases/spares_untied.tcl
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_0_nand2_0]
set tie_net [$block findNet spare_0_low]
set input [$spare findITerm A]
if {$spare eq "NULL" || $tie_net eq "NULL" || [$input getNet] ne $tie_net} {
    puts "FAIL: spare_0_nand2_0 is missing or its input A is not on spare_0_low"
    exit 1
}

# the output net of the first logic gate that is no spare
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match NAND2x1_* [[$inst getMaster] getName]]} continue
    set signal [[$inst findITerm Y] getNet]
    if {$signal ne "NULL" && ![$signal isDoNotTouch]} break
}

# The database refuses to rewire a dont_touch cell or net, so dont_touch is lifted around the edit.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $signal
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare_0_nand2_0/A moved from spare_0_low to [$signal getName]"
write_db $::env(BAD_DB)
