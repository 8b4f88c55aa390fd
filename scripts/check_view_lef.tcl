# LEF abstract of the views against the floorplan (VIEW_LEF, and VIEW_DB for outline and keep-out).
# The footprint is the die less the keep-out: an OVERLAP outline over exactly that, obstructions
# over settings(abstract_box) less the keep-out on every routing layer, and no obstruction or pin
# of the block inside the keep-out on any layer.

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

# The kit's technology LEF declares no OVERLAP layer, and without one OpenDB drops the whole OBS
# section of the abstract (ODB-0176). The chip top declares it, as this session does.
if {[$tech findLayer OVERLAP] eq "NULL"} { odb::dbTechLayer_create $tech OVERLAP OVERLAP }
utl::teeStringBegin
set status [catch {read_lef -library $lef} message]
set log [utl::teeStringEnd]
if {$status} { stop "$lef: $message" }
if {[regexp {\[(WARNING|ERROR|CRITICAL) [^\]]*\][^\n]*} $log found]} { stop "$lef: $found" }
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

# keep-out, in the block's own coordinates, and the footprint and obstruction outside it as two boxes
set keepout [keepout_box $block]
lassign $keepout x0 y0 x1 y1
set keepout [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
lassign $keepout kx0 ky0 kx1 ky1
if {$kx1 != [$die dx] || $ky1 != [$die dy]} { stop "the keep-out is not at the north-east corner of the die" }
set footprint [list [list 0 0 [$die dx] $ky0] [list 0 $ky0 $kx0 [$die dy]]]
lassign [lmap value $settings(abstract_box) {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
set blocked [list [list $bx0 $by0 $bx1 $ky0] [list $bx0 $ky0 $kx0 $by1]]
proc shown_box {box} { return "([join [lmap value $box {um $value}]])" }
proc inside_keepout {box} {
    lassign $::keepout kx0 ky0 kx1 ky1
    return [expr {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0}]
}

# OVERLAP outline
set outline {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} { lappend outline $box }
}
if {![llength $outline]} {
    problem "$lef has no OVERLAP outline"
} else {
    foreach region $footprint {
        if {![covers $outline $region]} { problem "the OVERLAP outline does not cover [shown_box $region]" }
    }
    foreach box $outline {
        if {[inside_keepout $box]} { problem "the OVERLAP outline reaches into the keep-out [shown_box $keepout]" }
    }
}

# obstructions: the block area on every routing layer, and nothing inside the keep-out on any layer
set open {}
set routing {}
set layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "OVERLAP"} continue
    if {$layer ni $layers} { lappend layers $layer }
    if {[inside_keepout $box]} {
        problem "obstruction on $layer [shown_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] lies in the keep-out [shown_box $keepout]"
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing [$layer getName]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend boxes $box }
    }
    foreach region $blocked {
        if {![covers $boxes $region]} { lappend open [$layer getName]; break }
    }
}
if {[llength $open]} {
    problem "block area [join [lmap region $blocked {shown_box $region}] { and }] not covered by obstructions on [join $open {, }]"
}

# pins
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[inside_keepout $box]} { problem "pin [$mterm getName] on [[$box getTechLayer] getName] lies in the keep-out [shown_box $keepout]" }
        }
    }
}

if {$failures} {
    puts "$lef: $failures failed"
    exit 1
}
puts "pass: $lef has [llength [$master getMTerms]] pins, signal pins on $settings(pin_layer) at their edges ($ordered bus bits in order),\
VDD and VSS on [lindex $settings(supply_layers) end], an OVERLAP outline of the die less the keep-out [shown_box $keepout],\
obstructions over [join [lmap region $blocked {shown_box $region}] { and }] on [join $routing {, }], and no obstruction\
or pin in the keep-out on any of [llength $layers] layers"
