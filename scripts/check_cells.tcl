# Cell count, Vt mix and utilization of a fec_rx netlist or database; SLVT may be at most 25% of cells.
#   CELLS_INPUT  a database (.odb) or a synthesized netlist (.v)
# Test (must fail, on a netlist with two SLVT cells of three):
#   CELLS_INPUT=tests/cases/cells_slvt_heavy.v openroad -no_init -exit scripts/check_cells.tcl

set slvt_limit 0.25

if {![info exists ::env(CELLS_INPUT)] || ![file exists $::env(CELLS_INPUT)]} {
    puts "FAIL: CELLS_INPUT is not set or missing"
    exit 1
}
set input $::env(CELLS_INPUT)
if {[file extension $input] eq ".v"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeregfile_32x46 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
    read_verilog $input
    if {[catch {link_design fec_rx} message] && [catch {link_design [lindex [split [file tail $input] .] 0]} message]} {
        puts "FAIL: $message"
        exit 1
    }
} else {
    read_db $input
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical 0
array set flavour {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        puts "FAIL: [$inst getName] is no ASAP7 cell ([$master getName])"
        exit 1
    }
    incr flavour($vt)
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
if {!$cells} {
    puts "FAIL: no cells in $input"
    exit 1
}
set share [expr {double($flavour(SL)) / $cells}]
puts [format "cells %d (LVT %d, SLVT %d, RVT %d), taps and caps %d" $cells $flavour(L) $flavour(SL) $flavour(R) $physical]
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
if {[$block getRows] ne ""} {
    set core [$block getCoreArea]
    puts [format "utilization %.3f of the core (keep-out included)" [expr {($cell_area + $macro_area) * $dbu * $dbu / [$core area]}]]
}
if {$share > $slvt_limit} {
    puts [format "FAIL: SLVT is %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    exit 1
}
puts [format "pass: SLVT is %.1f%% of cells" [expr {100 * $share}]]
