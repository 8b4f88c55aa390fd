# Holds every bit-slice register of a database to its scripted site (lower-left corner within 1 um).
#   SLICES_DB      the database (.odb), by default build/route/6_final.odb
#   SLICES_SITES   the sites file of flow/slices.tcl, by default build/flow/slice_sites.tsv
# In a chip top that flattens fec_rx or places it again, the sites of the views (fec_rx_slices.tsv)
# are moved to where the block stands:
#   SLICES_PREFIX  put in front of every instance name, such as the block's instance and divider (lane3/)
#   SLICES_ORIGIN  x and y in um of the block's lower-left corner as placed, as in DEF (default 0 0)
#   SLICES_ORIENT  the block's orientation, R0 (default), MX, MY or R180
#   SLICES_SIZE    width and height of the block in um, needed for MX, MY and R180
# Test (must fail, on a site moved by 2 um): make check-slices-test

set root [file normalize [file join [file dirname [info script]] ..]]
set limit 1.0

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set database [expr {[info exists ::env(SLICES_DB)] ? $::env(SLICES_DB) : "$root/build/route/6_final.odb"}]
set sites [expr {[info exists ::env(SLICES_SITES)] ? $::env(SLICES_SITES) : "$root/build/flow/slice_sites.tsv"}]
foreach file [list $database $sites] {
    if {![file readable $file]} { fail "$file is missing" }
}
if {[catch {read_db $database} message]} { fail "$database: $message" }

set prefix [expr {[info exists ::env(SLICES_PREFIX)] ? $::env(SLICES_PREFIX) : ""}]
set origin [expr {[info exists ::env(SLICES_ORIGIN)] ? $::env(SLICES_ORIGIN) : "0 0"}]
set block_orient [expr {[info exists ::env(SLICES_ORIENT)] ? $::env(SLICES_ORIENT) : "R0"}]
set size [expr {[info exists ::env(SLICES_SIZE)] ? $::env(SLICES_SIZE) : ""}]
lassign $origin origin_x origin_y
if {[llength $origin] != 2 || ![string is double -strict $origin_x] || ![string is double -strict $origin_y]} {
    fail "SLICES_ORIGIN '$origin' is no x and y"
}
if {$block_orient ni {R0 MX MY R180}} { fail "SLICES_ORIENT '$block_orient' is not R0, MX, MY or R180" }
lassign $size width height
if {$block_orient ne "R0" && ([llength $size] != 2 || ![string is double -strict $width] || ![string is double -strict $height])} {
    fail "SLICES_SIZE '$size' is no width and height, which $block_orient needs"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $sites]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set checked 0
set moved 0
set worst 0.0
set number 0
foreach line $lines {
    incr number
    if {[string match #* $line]} continue
    set fields [split $line \t]
    lassign $fields name x y orient
    if {[llength $fields] != 4 || $name eq "" || ![string is double -strict $x] || ![string is double -strict $y] ||
        $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
        fail "$sites line $number is no site: '$line'"
    }
    set inst [$block findInst $prefix$name]
    if {$inst eq "NULL"} { fail "$prefix$name (line $number) is not in $database" }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { fail "$prefix$name is not placed" }
    lassign [$inst getLocation] inst_x inst_y

    # the site's lower-left corner where the block stands; a mirror moves it to the cell's other side
    set master [$inst getMaster]
    if {$block_orient in {MY R180}} { set x [expr {$width - $x - [$master getWidth] / double($dbu)}] }
    if {$block_orient in {MX R180}} { set y [expr {$height - $y - [$master getHeight] / double($dbu)}] }
    set x [expr {$origin_x + $x}]
    set y [expr {$origin_y + $y}]
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
        puts [format "FAIL: %s lies %.3f um from its site (%.3f %.3f), at %.3f %.3f" $prefix$name $distance $x $y \
            [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}]]
        incr moved
    }
    incr checked
}
if {!$checked} { fail "$sites lists no register" }
if {$moved} { fail "$moved of $checked slice registers moved more than $limit um" }
puts [format "pass: %d slice registers within %.1f um of their sites (largest distance %.3f um)" $checked $limit $worst]
