# Macros: eight virtual-buffer banks in two columns of four in the west, pins facing the syndrome
# generator between the columns; the two delay-line macros stacked or staggered in the east below
# the keep-out, pins facing the egress slices and the tx pins.
source [file join [file dirname [info script]] setup.tcl]
load_stage io

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]

proc micron {value} { return [expr {round($value * $::dbu)}] }

# The row bit that a macro's wdata_in[0] carries, traced back through buffers and inverters to the
# ingress or syndrome row register: it gives each bank's group and each delay-line macro's half.
proc row_bit {inst} {
    global settings
    set net [[$inst findITerm {wdata_in[0]}] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set name [string map {\\ {}} [$driver getName]]
        foreach group {ingress syndrome} {
            if {[regexp $settings(slice_$group) $name -> bit]} { return $bit }
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    fail "wdata_in\[0\] of [$inst getName] comes from no row register"
}

set banks {}
set delays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $settings(bank_master)} { lappend banks [list [expr {[row_bit $inst] / 16}] $inst] }
    if {$master eq $settings(delay_master)} { lappend delays [list [expr {[row_bit $inst] / 64}] $inst] }
}
if {[lsort -integer [lmap pair $banks {lindex $pair 0}]] ne {0 1 2 3 4 5 6 7} ||
    [lsort -integer [lmap pair $delays {lindex $pair 0}]] ne {0 1}} {
    fail "expected 8 $settings(bank_master) for groups 0 to 7 and 2 $settings(delay_master) for the two halves"
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set delays [lmap pair [lsort -integer -index 0 $delays] {lindex $pair 1}]

# The kit's register files carry every signal pin on one edge; read which one from the LEF and
# pick the orientation that turns that edge to the wanted side.
proc facing {master side} {
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box xMin] == 0} { incr west } elseif {[$box xMax] == [$master getWidth]} { incr east }
    }
    if {$west && !$east} {
        return [dict get {west R0 east MY} $side]
    } elseif {$east && !$west} {
        return [dict get {west MY east R0} $side]
    }
    fail "[$master getName] has pins on both vertical edges"
}

proc snap_x {x} { return [expr {[[$::block getCoreArea] xMin] + int(floor(($x - [[$::block getCoreArea] xMin]) / $::site)) * $::site}] }
# The register files' M4 pins lie every 0.096 um from 0.108 um, so their origin must be on a multiple
# of the M4 track pitch (0.048 um from the die's origin) as well as on the row grid.
proc snap_y {y} {
    set core_y [[$::block getCoreArea] yMin]
    set y [expr {$core_y + int(floor(($y - $core_y) / $::row)) * $::row}]
    while {$y % 48} { incr y -$::row }
    while {$y < $core_y} { incr y [expr {$::row * 8}] }
    return $y
}

proc put_macro {inst x y side} {
    set orient [facing [$inst getMaster] $side]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-48s %s %8.3f %8.3f" [$inst getName] $orient [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# Banks: group g sits on level g / 2 with the rows of rx bits 32 (g / 2) to 32 (g / 2) + 31, even groups
# in the west column and odd groups in the east one. The west column leaves room for the ingress
# slices at the edge, and the east column ends where the window starts (settings(bank_east_column):
# 30% of the width in fec_rx).
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set west_column [snap_x [expr {[$core xMin] + [micron $settings(bank_west_column)]}]]
set east_column [snap_x [expr {[bank_east_edge $block] - $bank_width}]]
set level_height [expr {[$core dy] / 4.0}]
foreach inst $banks group {0 1 2 3 4 5 6 7} {
    set level [expr {$group / 2}]
    if {[llength $settings(bank_levels)] == 4} {
        set y [snap_y [micron [lindex $settings(bank_levels) $level]]]
    } else {
        set y [snap_y [expr {round([$core yMin] + ($level + 0.5) * $level_height - $bank_height / 2.0)}]]
    }
    if {$group % 2 == 0} {
        put_macro $inst $west_column $y [lindex $settings(bank_pin_sides) 0]
    } else {
        put_macro $inst $east_column $y [lindex $settings(bank_pin_sides) 1]
    }
}

# Delay line: the low half (row bits 0 to 63) on the core's bottom edge, the high half one halo
# below the keep-out, both west of the egress slices. Stacked, they share a column; where the core
# below the keep-out is too low for that (fec_rx_wide), the high half is staggered west by
# settings(delay_stagger), so that its pin edge faces open core rather than the low half's back.
set delay_master [[lindex $delays 0] getMaster]
set delay_height [$delay_master getHeight]
set keepout [keepout_box $block]
set halo [micron $settings(macro_halo)]
set top [snap_y [expr {[lindex $keepout 1] - $halo - $delay_height}]]
set delay_x [snap_x [expr {[$core xMax] - [micron 10.8] - [$delay_master getWidth]}]]
switch -- $settings(delay_arrangement) {
    stacked {
        if {$top - [$core yMin] < $delay_height + 2 * $halo} { fail "the delay-line macros do not fit below the keep-out" }
        set high_x $delay_x
    }
    staggered {
        set high_x [snap_x [expr {$delay_x - [micron $settings(delay_stagger)] - [$delay_master getWidth]}]]
        if {$delay_x - ($high_x + [$delay_master getWidth]) < 2 * $halo} { fail "the staggered delay-line macros share a halo" }
    }
    default { fail "settings(delay_arrangement) is $settings(delay_arrangement), not stacked or staggered" }
}
foreach inst $delays x [list $delay_x $high_x] y [list [snap_y [$core yMin]] $top] {
    put_macro $inst $x $y $settings(delay_pin_side)
}

# Pin channels: soft blockages along each pin edge keep global placement from filling them, so
# that the pins' wiring gets through; detailed placement may still use them.
foreach inst [concat $banks $delays] {
    set box [$inst getBBox]
    set channel [micron $settings(macro_pin_channel)]
    set pins_east [expr {[$inst getOrient] eq [facing [$inst getMaster] east]}]
    if {$pins_east} {
        set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set region [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set blockage [odb::dbBlockage_create $block {*}$region]
    $blockage setSoft
}

# The strip between the core's west edge and the west bank column is for the ingress slices. Left
# open, global placement filled it with decoder 0's stage-1 and stage-2 logic, 50 um from its clock
# gate and its window reads (run 006), so it gets a soft blockage too.
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_column [$core yMax]]
$blockage setSoft

# legality: inside the core, on the site grid, clear of the keep-out and of each other with halos
set macros [concat $banks $delays]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
        fail "macro $name is off the site grid"
    }
    if {[$box xMax] + $halo > [lindex $keepout 0] && [$box yMax] + $halo > [lindex $keepout 1]} {
        fail "macro $name reaches into the keep-out"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] + 2 * $halo && [$next xMin] < [$box xMax] + 2 * $halo &&
            [$box yMin] < [$next yMax] + 2 * $halo && [$next yMin] < [$box yMax] + 2 * $halo} {
            fail "macros $name and [$other getName] overlap or share a halo"
        }
    }
}

save_stage macros
