# Holds a placed fec_rx database and the flow settings to the floorplan and scan targets.
#   FLOORPLAN_DB        the database (.odb)
#   FLOORPLAN_SETTINGS  the flow settings (default flow/settings.tcl)
#   FLOW_SETTINGS       the level's settings overlays, read after them
# The level's shape (outline aspect, keep-out, bank columns, delay-line arrangement) is a target
# taken from the same settings that the flow reads, through flow/shape.tcl; the rest are the
# specification's, the same for every level.
#   FLOORPLAN_STITCHED  1 where the stage claims its scan chains are stitched
# Tests (each must fail): a settings file with a wrong utilization and signal layers up to M8, and a
# database with a cell moved into the keep-out by tests/cases/floorplan_cell_in_keepout.tcl (make check-floorplan-test),
# and a routed database with a wire drawn into it by tests/cases/floorplan_wire_in_keepout.tcl
# (make check-floorplan-routed-test).
#   FLOORPLAN_DB=build/flow/placed.odb FLOORPLAN_SETTINGS=tests/cases/floorplan_wrong_settings.tcl \
#     openroad -no_init -exit scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "pass: $message"
}

foreach name {FLOORPLAN_DB} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "$root/flow/settings.tcl"}]
set stitched [expr {[info exists ::env(FLOORPLAN_STITCHED)] && $::env(FLOORPLAN_STITCHED)}]
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach overlay $::env(FLOW_SETTINGS) { lappend settings_file $root/$overlay }
}
if {[catch {foreach file $settings_file { source $file }} message] || [catch {source $root/flow/shape.tcl} message] ||
    [catch {read_db $::env(FLOORPLAN_DB)} message]} {
    puts "FAIL: $message"
    exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc overlaps {box region} {
    lassign $region x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# targets of the specification
set target_utilization 0.50
set target_tolerance 0.03
set target_west {clk rst_n rx_ctrl rx_data rx_valid scan_en scan_in}
set target_east {scan_out tx_ctrl tx_data tx_valid}
set target_chains 16
set target_signal_top M7
set target_supply {M8 M9}

# settings against the targets
if {abs($settings(utilization) - $target_utilization) > 1e-6} {
    fail "settings: utilization $settings(utilization), target $target_utilization"
}
if {[lsort $settings(west_pins)] ne $target_west} { fail "settings: west pins $settings(west_pins)" }
if {[lsort $settings(east_pins)] ne $target_east} { fail "settings: east pins $settings(east_pins)" }
if {$settings(scan_chains) != $target_chains} { fail "settings: $settings(scan_chains) scan chains" }
if {[lindex $settings(signal_layers) 1] ne $target_signal_top} { fail "settings: signal layers $settings(signal_layers)" }
if {[lindex $settings(clock_layers) 1] ne $target_signal_top} { fail "settings: clock layers $settings(clock_layers)" }
if {$settings(supply_layers) ne $target_supply} { fail "settings: supply layers $settings(supply_layers)" }

# outline: the level's aspect, and its die where the settings fix one
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - $settings(aspect)) > 0.05} { fail [format "outline: width to height %.3f, target %s" $aspect $settings(aspect)] }
if {[llength $settings(die)] == 2} {
    lassign $settings(die) die_width die_height
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != round($die_width * $dbu) || [$die dy] != round($die_height * $dbu)} {
        fail [format "outline %.3f x %.3f um, target %s x %s" [um [$die dx]] [um [$die dy]] $die_width $die_height]
    }
}
pass [format "outline %.3f x %.3f um, width to height %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# keep-out at the north-east corner, as the level's settings give it
set keepout [keepout_box $block]
lassign $keepout keepout_x keepout_y
set keepout_core [expr {max(0, [$core xMax] - $keepout_x) * max(0, [$core yMax] - $keepout_y)}]
set free_core [expr {double([$core area]) - $keepout_core}]

# utilization outside the keep-out: at the start (synthesized cells and macros) and now
set start [odb::dbDoubleProperty_find $block fec_start_area]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    incr cells
}
if {$start eq "NULL"} {
    fail "utilization: the database has no starting area"
} else {
    set start_utilization [expr {[$start getValue] * $dbu * $dbu / $free_core}]
    if {abs($start_utilization - $target_utilization) > $target_tolerance} {
        fail [format "utilization at the start %.3f, target %.2f" $start_utilization $target_utilization]
    } else {
        pass [format "utilization at the start %.3f" $start_utilization]
    }
}
puts [format "info: utilization now %.3f (%d instances, taps and macros included)" [expr {$cell_area / $free_core}] $cells]

# nothing inside the keep-out: rows, cells, pins, signal wires and supply metal
set found 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} { fail "keep-out: row [$row getName]"; incr found }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} { fail "keep-out: cell [$inst getName]"; incr found }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $keepout]} { fail "keep-out: pin [$bterm getName]"; incr found }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $keepout]} {
                fail "keep-out: supply metal of [$net getName] on [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
                incr found
            }
        }
    }
}

# Routed signal wires, read back from a DEF because the Tcl interface has no iterator over a
# wire's shapes. Every point and every straight segment of a NETS path must stay out of the box.
set routed 0
set signal_layers {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set def_file [file join [expr {[info exists ::env(FLOORPLAN_TMP)] ? $::env(FLOORPLAN_TMP) : "/tmp"}] check_floorplan_[pid].def]
    write_def $def_file
    set stream [open $def_file]
    set in_nets 0
    set wires_inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1; continue }
        if {[regexp {^END NETS} $line]} { break }
        if {!$in_nets || ![regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer]} continue
        dict set signal_layers $layer 1
        set previous {}
        foreach {all x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $line] {
            if {$x eq "*"} { set x [lindex $previous 0] }
            if {$y eq "*"} { set y [lindex $previous 1] }
            set point [list $x $y]
            if {$previous eq ""} { set previous $point }
            set segment [list [expr {min($x, [lindex $previous 0])}] [expr {min($y, [lindex $previous 1])}] \
                              [expr {max($x, [lindex $previous 0])}] [expr {max($y, [lindex $previous 1])}]]
            if {[lindex $segment 2] > [lindex $keepout 0] && [lindex $segment 3] > [lindex $keepout 1]} {
                incr wires_inside
                if {$wires_inside <= 5} { fail "keep-out: signal wire at [um $x] [um $y]: [string trim $line]" }
            }
            set previous $point
        }
    }
    close $stream
    file delete $def_file
    incr found $wires_inside
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { fail "keep-out: no routing obstruction on $layer"; incr found }
}
if {!$found} { pass [format "keep-out %.3f %.3f to %.3f %.3f um is empty and obstructed" {*}[lmap value $keepout {um $value}]] }

# pin sides
set pins 0
array unset order
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne [lindex $target_supply 1]} { fail "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> bus bit
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "pin $name is not placed"; continue }
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer > [[$tech findLayer $target_signal_top] getRoutingLevel]} { fail "pin $name above $target_signal_top" }
    if {$bus in $target_west} {
        if {[$box xMin] != [$die xMin]} { fail "pin $name is not on the west edge" } else { incr pins }
    } elseif {$bus in $target_east} {
        if {[$box xMax] != [$die xMax] || [$box yMax] > $keepout_y} {
            fail "pin $name is not on the east edge below the keep-out"
        } else {
            incr pins
        }
    } else {
        fail "pin $name belongs to no side"
    }
    if {$bus in {rx_data tx_data}} { lappend order($bus) [list $bit [$box yMin]] }
}
foreach bus {rx_data tx_data} {
    set ys [lmap pair [lsort -integer -index 0 $order($bus)] {lindex $pair 1}]
    if {$ys ne [lsort -integer $ys]} { fail "$bus is not in bit order from the south" }
}
pass "$pins signal pins on their sides, rx_data and tx_data in bit order"

# Macros: the banks in two columns of four in the west, none east of the level's bank column edge,
# with their pins facing each other; the delay line in the east below the keep-out with its pins
# facing east, stacked or staggered as the level's settings say.
proc pin_side {inst} {
    set master [$inst getMaster]
    set west 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[[$mterm getBBox] xMin] == 0} { incr west }
    }
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    return [expr {($west > 0) != $mirrored ? "west" : "east"}]
}
set columns {}
set banks 0
set delays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $settings(bank_master) $settings(delay_master)]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name is turned [$inst getOrient]" }
    if {$master eq $settings(bank_master)} {
        incr banks
        dict lappend columns [$box xMin] $inst
        if {[$box xMax] > [bank_east_edge $block]} { fail "bank $name reaches east of [um [bank_east_edge $block]] um" }
    } else {
        lappend delays $inst
        if {[$box xMin] < [$die xMin] + [$die dx] / 2 || [$box yMax] > $keepout_y} {
            fail "delay-line macro $name is not in the east below the keep-out"
        }
        if {[pin_side $inst] ne "east"} { fail "delay-line macro $name has its pins on the [pin_side $inst]" }
    }
}
if {$banks != 8 || [dict size $columns] != 2 || [llength [lindex [dict values $columns] 0]] != 4} {
    fail "banks: $banks in [dict size $columns] columns, planned 8 in two columns of four"
} else {
    lassign [lsort -integer [dict keys $columns]] west_x east_x
    foreach inst [dict get $columns $west_x] {
        if {[pin_side $inst] ne "east"} { fail "west-column bank [$inst getName] has its pins on the west" }
    }
    foreach inst [dict get $columns $east_x] {
        if {[pin_side $inst] ne "west"} { fail "east-column bank [$inst getName] has its pins on the east" }
    }
}
set halo [expr {round($settings(macro_halo) * $dbu)}]
if {[llength $delays] != 2} {
    fail "delay line: [llength $delays] macros, planned two"
} else {
    set delays [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $delays]
    lassign [lmap inst $delays {$inst getBBox}] low high
    if {[$low yMin] - [$core yMin] >= 8 * round(0.27 * $dbu)} { fail "delay line: the low half is not on the core's south edge" }
    if {$keepout_y - [$high yMax] < $halo || $keepout_y - [$high yMax] >= $halo + 8 * round(0.27 * $dbu)} {
        fail "delay line: the high half's top is not one halo below the keep-out"
    }
    switch -- $settings(delay_arrangement) {
        stacked {
            if {[$low xMin] != [$high xMin]} { fail "delay line: planned stacked, the two macros are not in one column" }
        }
        staggered {
            if {[$low xMin] - [$high xMax] < 2 * $halo} { fail "delay line: planned staggered, the high half is not two halos west of the low half" }
        }
        default { fail "delay line: unknown arrangement $settings(delay_arrangement)" }
    }
}
pass "macros: $banks banks, [llength $delays] delay-line macros $settings(delay_arrangement), orientations checked"

# Scan: every flop is a scan flop; once stitched, 16 chains from scan_in on the west to scan_out
# on the east hold every one exactly once.
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend flops $inst }
    if {[string match DFF* $master]} { incr plain }
}
if {$plain} { fail "scan: $plain flops without scan" }
# The next stage of a chain: the SI pin or scan_out port reached from a net through buffers and
# inverters that repair may have put in.
proc next_stage {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return done }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}
set chains 0
set visited 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set port scan_out\[$chain\]
    set length 0
    while {1} {
        set next [next_stage $net $port]
        if {$next in {done ""} || $length > [llength $flops]} break
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$next eq "done" && $length > 0} {
        incr chains
        incr visited $length
    }
}
if {$chains == $target_chains && $visited == [llength $flops]} {
    pass "scan: $chains chains hold all [llength $flops] scan flops"
} elseif {$stitched} {
    fail "scan: $chains of $target_chains chains complete, $visited of [llength $flops] flops on them"
} else {
    puts "info: scan chains not stitched yet ([llength $flops] scan flops)"
}

# routing layers: signals up to M7, M8 and M9 for supply only
set top [[$tech findLayer $target_signal_top] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top} {
    fail "routing: signal layers reach [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
set high 0
foreach layer [dict keys $signal_layers] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] > $top} { incr high }
}
if {$high} { fail "routing: signal wires on [dict keys $signal_layers], above $target_signal_top" }
set supply_layers {}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} { fail "supply net $net is missing"; continue }
    foreach swire [$found getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer $target_supply {
    if {![dict exists $supply_layers $layer]} { fail "supply: no mesh on $layer" }
}
pass "routing: signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], supply on [lsort [dict keys $supply_layers]]"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
