# LEF abstract of the views against the floorplan (VIEW_LEF, and VIEW_DB for outline and keep-out)

source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count 1
set failures 0
proc problem {message} {
    incr ::failures
    puts "FAIL: $message"
}
proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {VIEW_LEF VIEW_DB} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
    if {![file readable $::env($name)]} { stop "$::env($name) is missing" }
}
set lef $::env(VIEW_LEF)
if {[catch {read_db $::env(VIEW_DB)} message]} { stop "$::env(VIEW_DB): $message" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

if {[catch {read_lef -library $lef} message]} { stop "$lef: $message" }
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster [$block getName]]
    if {$found ne "NULL" && [$found isBlock]} { set master $found }
}
if {$master eq ""} { stop "$lef has no block macro [$block getName]" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    problem "$lef: size [um [$master getWidth]] x [um [$master getHeight]], the die is [um [$die dx]] x [um [$die dy]]"
}

# ports
set missing {}
foreach bterm [$block getBTerms] {
    if {[$master findMTerm [$bterm getName]] eq "NULL"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { problem "$lef: [llength $missing] ports have no pin, first [lrange $missing 0 4]" }

# Signal pins lie on the pin layer at the edge of their side. Bit k of a bus lies above bit k - 1,
# as the pin placement puts them on rows in bit order.
set buses {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} {
        problem "$name has no shape"
        continue
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne [lindex $settings(supply_layers) end]} { problem "supply pin $name on $layers, not on [lindex $settings(supply_layers) end] alone" }
        continue
    }
    if {$layers ne $settings(pin_layer)} { problem "$name on $layers, not on $settings(pin_layer)" }
    set base [regsub {\[\d+\]$} $name {}]
    set box [lindex $boxes 0]
    if {$base in $settings(west_pins) && [$box xMin] != 0} { problem "$name is off the west edge, at x [um [$box xMin]]" }
    if {$base in $settings(east_pins) && [$box xMax] != [$die dx]} { problem "$name is off the east edge, at x [um [$box xMax]]" }
    if {$base ni [concat $settings(west_pins) $settings(east_pins)]} { problem "$name has no side in the settings" }
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        dict lappend buses $base [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach name {VDD VSS} {
    if {[$master findMTerm $name] eq "NULL"} { problem "$lef has no $name pin" }
}
set ordered 0
dict for {base bits} $buses {
    set previous ""
    foreach pair [lsort -integer -index 0 $bits] {
        lassign $pair bit y
        if {$previous ne "" && $y <= [lindex $previous 1]} {
            problem "$base\[$bit\] at y [um $y] is not above $base\[[lindex $previous 0]\] at y [um [lindex $previous 1]]"
        }
        set previous $pair
    }
    incr ordered [llength $bits]
}

# True where the boxes together cover the region. The region is cut into a grid at the box edges,
# and every cell of that grid must lie in one of the boxes.
proc covers {boxes region} {
    lassign $region x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $boxes {
        foreach x [list [$box xMin] [$box xMax]] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
        foreach y [list [$box yMin] [$box yMax]] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach box $boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

# keep-out, in the block's own coordinates
set keepout [keepout_box $block]
lassign $keepout x0 y0 x1 y1
set keepout [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
set open {}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing [$layer getName]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend boxes $box }
    }
    if {![covers $boxes $keepout]} { lappend open [$layer getName] }
}
if {[llength $open]} {
    problem "keep-out ([join [lmap value $keepout {um $value}]]) not covered by obstructions on [join $open {, }]"
}

if {$failures} {
    puts "$lef: $failures failed"
    exit 1
}
puts "pass: $lef has [llength [$master getMTerms]] pins, signal pins on $settings(pin_layer) at their edges ($ordered bus bits in order),\
VDD and VSS on [lindex $settings(supply_layers) end], and the keep-out obstructed on [join $routing {, }]"
