# The block's shape from the settings, shared by the flow stages and by scripts/check_floorplan.tcl
# (needs the settings array and an open database)

# Keep-out at the north-east corner for the lane monitor, in database units: settings(keepout_size)
# in um where a level gives it, else settings(keepout_width) and settings(keepout_height) of the die,
# snapped outwards to the site and row grid of the core.
proc keepout_box {block} {
    global settings
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    if {[llength $settings(keepout_size)] == 2} {
        lassign $settings(keepout_size) width height
        set x [expr {[$die xMax] - $width * $dbu}]
        set y [expr {[$die yMax] - $height * $dbu}]
    } else {
        set x [expr {(1 - $settings(keepout_width)) * [$die dx] + [$die xMin]}]
        set y [expr {(1 - $settings(keepout_height)) * [$die dy] + [$die yMin]}]
    }
    # a small tolerance, so that a size in um that falls on the grid stays on it
    set x [expr {[$core xMin] + int(floor(($x - [$core xMin]) / $site + 1e-6)) * $site}]
    set y [expr {[$core yMin] + int(floor(($y - [$core yMin]) / $row + 1e-6)) * $row}]
    return [list $x $y [$die xMax] [$die yMax]]
}

# East edge of the east bank column, in database units
proc bank_east_edge {block} {
    global settings
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$settings(bank_east_column) >= 1} {
        return [expr {[$die xMin] + round($settings(bank_east_column) * $dbu)}]
    }
    return [expr {round($settings(bank_east_column) * [$die dx])}]
}
