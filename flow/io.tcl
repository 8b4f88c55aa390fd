# Pins: rows and packets on the west, payload and scan out on the east below the keep-out.
# Every data bit sits on the row of its bit-slice registers.
source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $settings(pin_layer)
set track [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set track_ys [$track getGridY]

# pins by side, found by bus name
set west_rows [core_rows $block]
set east_rows [tx_rows $block]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> bus bit
    if {$bus in $settings(west_pins)} {
        lappend west($bus) $bit
    } elseif {$bus in $settings(east_pins)} {
        lappend east($bus) $bit
    } else {
        fail "port $name is on no side"
    }
}

# the y of a slice row's middle, on the nearest pin track
proc track_y {y} {
    global track_ys
    set best [lindex $track_ys 0]
    foreach track_y $track_ys {
        if {abs($track_y - $y) < abs($best - $y)} { set best $track_y }
    }
    return $best
}

proc bit_y {bit bits rows} {
    global block dbu
    return [expr {[row_y $block [bit_row $bit $bits 0 $rows]] + round(0.135 * $dbu)}]
}

# a control pin goes halfway between two data pins
proc between_y {low bits rows} {
    return [expr {([bit_y $low $bits $rows] + [bit_y [expr {$low + 1}] $bits $rows]) / 2}]
}

proc put_pin {name x y} {
    global layer dbu
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {[track_y $y] / double($dbu)}]] \
        -pin_size {0.12 0.024} -force_to_die_boundary
}

# west: rx_data in bit order from the south, scan_in between them, control in the middle
set west_x [$die xMin]
foreach bit $west(rx_data) {
    put_pin rx_data\[$bit\] $west_x [bit_y $bit 128 $west_rows]
}
foreach chain $west(scan_in) {
    put_pin scan_in\[$chain\] $west_x [between_y [expr {8 * $chain + 3}] 128 $west_rows]
}
set low 61
foreach name {rx_valid rx_ctrl clk rst_n scan_en} {
    put_pin $name $west_x [between_y $low 128 $west_rows]
    incr low
}

# east, below the keep-out: tx_data in bit order from the south, scan_out between them
set east_x [$die xMax]
foreach bit $east(tx_data) {
    put_pin tx_data\[$bit\] $east_x [bit_y $bit 111 $east_rows]
}
foreach chain $east(scan_out) {
    put_pin scan_out\[$chain\] $east_x [between_y [expr {int(floor(($chain + 0.5) * 111 / 16.0))}] 111 $east_rows]
}
put_pin tx_valid $east_x [between_y 55 111 $east_rows]
put_pin tx_ctrl $east_x [between_y 56 111 $east_rows]

# every pin placed, none twice on one track
set taken {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "pin [$bterm getName] is not placed" }
    set key [list [$box xMin] [$box yMin]]
    if {$key in $taken} { fail "pin [$bterm getName] shares a track" }
    lappend taken $key
}

save_stage io
