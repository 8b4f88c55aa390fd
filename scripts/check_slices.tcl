# Holds every bit-slice register of a database to its scripted site (lower-left corner within 1 um).
#   SLICES_DB     the database (.odb), by default build/route/6_final.odb
#   SLICES_SITES  the sites file of flow/slices.tcl, by default build/flow/slice_sites.tsv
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
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$name (line $number) is not in $database" }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { fail "$name is not placed" }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
        puts [format "FAIL: %s lies %.3f um from its site (%.3f %.3f), at %.3f %.3f" $name $distance $x $y \
            [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}]]
        incr moved
    }
    incr checked
}
if {!$checked} { fail "$sites lists no register" }
if {$moved} { fail "$moved of $checked slice registers moved more than $limit um" }
puts [format "pass: %d slice registers within %.1f um of their sites (largest distance %.3f um)" $checked $limit $worst]
