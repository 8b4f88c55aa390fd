# Spare cells, sourced by stitch.tcl on the globally placed database when settings(spare_pitch) is
# set. Each cluster is one of every type in settings(spare_cells), its inputs on the cluster's own
# tie-low cell and its outputs open. The gates, the tie and the tie net are dont_touch, so that repair
# neither sizes nor removes them. The flop is a scan flop with D on the tie and SE on scan_en, left
# free for stitching and for the tree builder, which clocks it from clk.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc micron {value} { return [expr {round($value * $::dbu)}] }
set spare_pitch [micron $settings(spare_pitch)]
set spare_reach [micron $settings(spare_reach)]
set spare_margin [micron 0.27]
set spare_vt [lindex $settings(vt) 0]

# cluster footprint: rows of cells one site apart
set spare_site [expr {round(0.054 * $dbu)}]
set spare_row [expr {round(0.27 * $dbu)}]
set spare_layout {}
set spare_width 0
foreach cells $settings(spare_rows) {
    set x 0
    set row {}
    foreach name $cells {
        set master [[ord::get_db] findMaster [dict get $settings(spare_cells) $name]_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} { fail "spare $name: no master [dict get $settings(spare_cells) $name]" }
        lappend row [list $name $master $x]
        set x [expr {$x + [$master getWidth] + $spare_site}]
    }
    lappend spare_layout $row
    set spare_width [expr {max($spare_width, $x - $spare_site)}]
}
set spare_height [expr {[llength $spare_layout] * $spare_row}]
if {[llength [concat {*}$settings(spare_rows)]] != [dict size $settings(spare_cells)]} {
    fail "settings(spare_rows) does not place every type of settings(spare_cells) once"
}

# Places a cluster may not take: macros with their halos, hard blockages (the keep-out), the slice
# columns, and outside the core. Soft blockages (pin channels, the ingress strip) are taken only
# where nothing else is within half a pitch of a grid point.
set halo [micron $settings(macro_halo)]
set hard {}
set soft {}
set columns [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend hard [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        set x [$box xMin]
        if {[dict exists $columns $x]} {
            lassign [dict get $columns $x] x0 y0 x1 y1
            dict set columns $x [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set columns $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {x box} $columns { lappend hard $box }
# A level may keep the clusters further from the hard blockages, the keep-out, by
# settings(spare_keepout_clearance) (um): detailed placement moves a cluster's cells by a few rows.
set clearance [micron $settings(spare_keepout_clearance)]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
        lappend soft $rect
    } else {
        lappend hard [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
puts "spares: [dict size $columns] slice columns, [llength $hard] hard and [llength $soft] soft boxes to avoid"

proc spare_box_free {x y boxes} {
    global core spare_width spare_height spare_margin
    set x0 [expr {$x - $spare_margin}]
    set y0 [expr {$y - $spare_margin}]
    set x1 [expr {$x + $spare_width + $spare_margin}]
    set y1 [expr {$y + $spare_height + $spare_margin}]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { return 0 }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# The free corner nearest (x, y) within the radius, in steps of two sites, on the row grid
proc spare_spot {x y radius boxes} {
    global core spare_width spare_height spare_row
    set step [expr {round(0.108 * $::dbu)}]
    set best {}
    set best_distance 1e30
    for {set dy -$radius} {$dy <= $radius} {incr dy $spare_row} {
        for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $best_distance || $distance > $radius} continue
            set cx [expr {$x + $dx - $spare_width / 2}]
            set cy [expr {[$core yMin] + (($y + $dy - $spare_height / 2 - [$core yMin]) / $spare_row) * $spare_row}]
            if {[spare_box_free $cx $cy $boxes]} {
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
    }
    return $best
}

# For a cell out of reach: the free corner within reach of it that lies furthest from every cluster,
# so that one cluster covers as much of a narrow strip as it can
proc spare_spot_apart {x y radius boxes} {
    global core spare_width spare_height spare_row clusters
    set step [expr {round(0.216 * $::dbu)}]
    set best {}
    set best_apart -1
    for {set dy -$radius} {$dy <= $radius} {incr dy $spare_row} {
        for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
            if {hypot($dx, $dy) > $radius} continue
            set cx [expr {$x + $dx - $spare_width / 2}]
            set cy [expr {[$core yMin] + (($y + $dy - $spare_height / 2 - [$core yMin]) / $spare_row) * $spare_row}]
            set apart 1e30
            foreach cluster $clusters {
                lassign $cluster ox oy
                set apart [expr {min($apart, hypot($cx - $ox, $cy - $oy))}]
            }
            if {$apart <= $best_apart || ![spare_box_free $cx $cy $boxes]} continue
            set best [list $cx $cy]
            set best_apart $apart
        }
    }
    return $best
}

set clusters {}
proc spare_add {x y} {
    global clusters spare_width spare_height hard spare_site
    lappend clusters [list $x $y]
    lappend hard [list [expr {$x - $spare_site}] $y [expr {$x + $spare_width + $spare_site}] [expr {$y + $spare_height}]]
}

# One cluster beside the control unit's reply registers, which global placement puts in the egress
# strip east of the delay line, where the macros' pin channel is the only room.
set near {}
foreach inst [$block getInsts] {
    if {[regexp $settings(spare_near) [string map {\\ {}} [$inst getName]]]} { lappend near $inst }
}
if {![llength $near]} { fail "spares: no instance matches $settings(spare_near)" }
set xs 0.0
set ys 0.0
foreach inst $near {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
}
set spot [spare_spot [expr {int($xs / [llength $near])}] [expr {int($ys / [llength $near])}] [micron 6] $hard]
if {![llength $spot]} { fail "spares: no room beside the reply registers" }
spare_add {*}$spot
puts [format "spares: reply cluster at %.2f %.2f um, beside %d registers" {*}[lmap v $spot {expr {$v / double($dbu)}}] [llength $near]]

# A staggered grid: rows sqrt(3)/2 of the pitch apart and every other row shifted by half a pitch,
# so that no point lies further than pitch / sqrt(3) from a grid point.
set row_pitch [expr {round($spare_pitch * sqrt(3) / 2)}]
set stagger 0
for {set gy [expr {[$core yMin] + $row_pitch / 2}]} {$gy < [$core yMax]} {incr gy $row_pitch} {
    set stagger [expr {!$stagger}]
    for {set gx [expr {[$core xMin] + $stagger * $spare_pitch / 2}]} {$gx < [$core xMax] + $spare_pitch / 2} {incr gx $spare_pitch} {
        set spot [spare_spot $gx $gy [expr {$spare_pitch / 2}] [concat $hard $soft]]
        if {![llength $spot]} { set spot [spare_spot $gx $gy [expr {$spare_pitch / 2}] $hard] }
        if {[llength $spot]} { spare_add {*}$spot }
    }
}
set grid_count [llength $clusters]

# Standard cells still out of reach get a cluster at the nearest free place, soft blockages allowed.
proc spare_worst {} {
    global block clusters spare_width spare_height
    set worst 0
    set worst_inst ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e30
        foreach cluster $clusters {
            lassign $cluster cx cy
            set distance [expr {hypot($x - $cx - $spare_width / 2, $y - $cy - $spare_height / 2)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_inst $inst
        }
    }
    return [list $worst $worst_inst]
}
while 1 {
    lassign [spare_worst] worst inst
    if {$worst <= $spare_reach} break
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set spot [spare_spot_apart $x $y [expr {$spare_reach - [micron 1]}] $hard]
    if {![llength $spot]} { set spot [spare_spot $x $y $spare_reach $hard] }
    if {![llength $spot]} {
        fail [format "spares: %s lies %.1f um from the nearest cluster, and no place for one is near it" [$inst getName] [expr {$worst / double($dbu)}]]
    }
    spare_add {*}$spot
}
puts [format "spares: %d clusters, %d on the grid, worst distance %.2f um after global placement" \
    [llength $clusters] $grid_count [expr {$worst / double($dbu)}]]

# the cells
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set number 0
set held {}
foreach cluster [lsort -integer -index 1 [lsort -integer -index 0 $clusters]] {
    lassign $cluster x y
    set prefix spare_$number
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $settings(spare_cells) tie]_ASAP7_75t_$spare_vt] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set row_y $y
    foreach row $spare_layout {
        foreach entry $row {
            lassign $entry name master offset
            if {$name eq "tie"} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block $master ${prefix}_$name]
            }
            $inst setLocation [expr {$x + $offset}] $row_y
            $inst setPlacementStatus PLACED
            if {$name eq "tie"} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect $low }
                }
            }
            if {$name ne "flop"} { lappend held $inst }
        }
        incr row_y $spare_row
    }
    lappend held $tie
    $low setDoNotTouch 1
    incr number
}

# The starting area that the floorplan check holds to the utilization band counts the spares too.
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    }
}
set start_area [odb::dbDoubleProperty_find $block fec_start_area]
if {$start_area eq "NULL"} { fail "spares: the database has no starting area" }
$start_area setValue [expr {[$start_area getValue] + $spare_area}]
puts [format "spares: %.1f um2 added to the starting area" $spare_area]

# Supply pins first: global_connect skips a dont_touch cell.
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
puts "spares: [expr {$number * [dict size $settings(spare_cells)]}] cells in $number clusters"
