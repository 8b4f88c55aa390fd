# Spare-cell clusters of a placed or routed fec_rx database, before or after a metal-only ECO.
#   SPARES_DB=build/fec_rx_1000b/flow/placed.odb FLOW_SETTINGS="flow/fec_rx_1000.tcl flow/fec_rx_1000b.tcl" \
#     openroad -no_init -exit scripts/check_spares.tcl
# SPARES_REACH (um, default 12) is the furthest a standard cell may lie from the centre of a cluster.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "pass: $message"
}

if {![info exists ::env(SPARES_DB)]} {
    puts "FAIL: SPARES_DB is not set"
    exit 1
}
set settings_files [list $root/flow/settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach overlay $::env(FLOW_SETTINGS) { lappend settings_files [file join $root $overlay] }
}
if {[catch {foreach file $settings_files { source $file }} message]} {
    puts "FAIL: settings: $message"
    exit 1
}
if {[catch {read_db $::env(SPARES_DB)} message]} {
    puts "FAIL: cannot read $::env(SPARES_DB): $message"
    exit 1
}
set reach [expr {[info exists ::env(SPARES_REACH)] ? double($::env(SPARES_REACH)) : 12.0}]
set max_extent 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# planned masters
set vt [lindex $settings(vt) 0]
set planned [dict create]
dict for {type cell} $settings(spare_cells) { dict set planned $type ${cell}_ASAP7_75t_$vt }

# one pass over the instances
set clusters [dict create]
set macros {}
set cells {}
set logic_area 0
set logic_count 0
array set signal_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set master_name [$master getName]
    if {![info exists signal_pins($master_name)]} {
        set signal_pins($master_name) 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal_pins($master_name) 1; break }
        }
    }
    if {!$signal_pins($master_name)} continue
    incr logic_count
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(.+)$} $name -> number type]} {
        if {[dict exists $planned $type]} {
            dict set clusters $number $type $inst
        } else {
            fail "cluster $number: $name is no planned spare type"
        }
        continue
    }
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}

# clusters and their cells
if {![dict size $clusters]} {
    fail "no spare clusters: no instance is named spare_<k>_<type>"
    puts "check_spares: $failures failures"
    exit 1
}
set complete 0
dict for {number members} $clusters {
    set faults 0
    dict for {type master} $planned {
        if {![dict exists $members $type]} {
            fail "cluster $number has no $type"
            incr faults
        } elseif {[[[dict get $members $type] getMaster] getName] ne $master} {
            fail "spare_${number}_$type is [[[dict get $members $type] getMaster] getName], planned $master"
            incr faults
        }
    }
    if {!$faults} { incr complete }
}
if {$complete == [dict size $clusters]} {
    pass "[dict size $clusters] clusters, each holding one cell of each of the [dict size $planned] types"
}

# count and area by type
set total_count 0
set total_area 0.0
puts [format "info: %-8s %-20s %6s %10s" type master count "area um2"]
dict for {type master} $planned {
    set count 0
    set area 0.0
    dict for {number members} $clusters {
        if {![dict exists $members $type]} continue
        set cell [[dict get $members $type] getMaster]
        incr count
        set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    }
    puts [format "info: %-8s %-20s %6d %10.3f" $type $master $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
set logic_area [expr {$logic_area / $dbu / $dbu}]
puts [format "info: %-8s %-20s %6d %10.3f" total "" $total_count $total_area]
puts [format "info: spares take %.2f%% of the %.1f um2 in %d standard cells (fillers, taps and macros left out)" \
    [expr {100.0 * $total_area / $logic_area}] $logic_area $logic_count]

# gates: unused ones tied low, open and dont_touch, used ones free and wired into logic
set gate_types [lsearch -all -inline -not -regexp [dict keys $planned] {^(tie|flop)$}]
set used [dict create]
set unused 0
set odd 0
dict for {number members} $clusters {
    set tie_net spare_${number}_low
    foreach type $gate_types {
        if {![dict exists $members $type]} continue
        set inst [dict get $members $type]
        set inputs 0
        set tied 0
        set open_inputs 0
        set output_net ""
        set loads 0
        foreach iterm [$inst getITerms] {
            set io [[$iterm getMTerm] getIoType]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [net_name $iterm]
            if {$io eq "INPUT"} {
                incr inputs
                if {$net eq $tie_net} { incr tied }
                if {$net eq ""} { incr open_inputs }
            } elseif {$io eq "OUTPUT" && $net ne ""} {
                set output_net $net
                foreach load [[$iterm getNet] getITerms] {
                    if {[[$load getMTerm] getIoType] in {INPUT INOUT}} { incr loads }
                }
                foreach bterm [[$iterm getNet] getBTerms] {
                    if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
                }
            }
        }
        set dont_touch [$inst isDoNotTouch]
        if {$dont_touch && $tied == $inputs && $output_net eq ""} {
            incr unused
        } elseif {!$dont_touch && $tied == 0 && $open_inputs == 0 && $loads > 0} {
            dict lappend used $type [$inst getName]
        } else {
            set output [expr {$output_net eq "" ? "open" : "on $output_net with $loads loads"}]
            fail "[$inst getName]: dont_touch $dont_touch, $tied of $inputs inputs on $tie_net, $open_inputs open, output $output"
            incr odd
        }
    }
}

# tie cells and their nets
set ties 0
dict for {number members} $clusters {
    if {![dict exists $members tie]} continue
    set tie [dict get $members tie]
    set tie_net [$block findNet spare_${number}_low]
    if {$tie_net eq "NULL"} {
        fail "cluster $number has no net spare_${number}_low"
        continue
    }
    set drivers {}
    foreach iterm [$tie_net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    foreach bterm [$tie_net getBTerms] { lappend drivers [$bterm getName] }
    set faults 0
    if {![$tie isDoNotTouch]} { fail "[$tie getName] is not dont_touch"; incr faults }
    if {![$tie_net isDoNotTouch]} { fail "[$tie_net getName] is not dont_touch"; incr faults }
    if {$drivers ne [list [$tie getName]/L]} { fail "[$tie_net getName] is driven by $drivers"; incr faults }
    if {!$faults} { incr ties }
}
if {$ties == [dict size $clusters]} {
    pass "$ties tie cells and tie nets dont_touch, each net driven by its own tie cell only"
}

# The scan enable may reach a flop through repair's buffers (even through inverter pairs).
proc reaches_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [expr {!$inverted}] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} { return 0 }
        if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return 0 }
    }
    return 0
}

# flops
set flops 0
dict for {number members} $clusters {
    if {![dict exists $members flop]} continue
    set flop [dict get $members flop]
    set name [$flop getName]
    set tie_net spare_${number}_low
    set faults 0
    set data [net_name [$flop findITerm D]]
    if {$data eq ""} {
        fail "$name: D is open"
        incr faults
    } elseif {$data ne $tie_net} {
        if {[$flop isDoNotTouch]} { fail "$name: D on $data, off the tie, but still dont_touch"; incr faults }
        dict lappend used flop $name
    }
    set enable [[$flop findITerm SE] getNet]
    if {$enable eq "NULL" || ![reaches_port $enable scan_en]} {
        fail "$name: SE is not on scan_en"
        incr faults
    }
    set clock [net_name [$flop findITerm CLK]]
    if {$clock eq "" || $clock eq $tie_net} { fail "$name: CLK on '$clock'"; incr faults }
    foreach pin {SI QN} {
        if {[net_name [$flop findITerm $pin]] eq ""} { fail "$name: $pin is open, off the scan chain"; incr faults }
    }
    if {!$faults} { incr flops }
}
if {$flops == [dict size $clusters]} {
    pass "$flops spare flops: SE on scan_en, CLK clocked, SI and QN on a chain"
}

if {!$odd} { pass "$unused unused gates tied low, open and dont_touch, the used ones free and driving logic" }
if {[dict size $used]} {
    dict for {type names} $used { puts "info: used $type ([llength $names]): $names" }
} else {
    puts "info: no spare is used"
}

# cluster boxes and centres
set boxes [dict create]
set centres [dict create]
set widest 0.0
set widest_cluster ""
dict for {number members} $clusters {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst [dict values $members] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set boxes $number [list $x0 $y0 $x1 $y1]
    dict set centres $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set extent [um [expr {max($x1 - $x0, $y1 - $y0)}]]
    if {$extent > $widest} {
        set widest $extent
        set widest_cluster $number
    }
    if {$extent > $max_extent} {
        fail [format "cluster %d spans %.2f x %.2f um, limit %.1f um" $number [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $max_extent]
    }
}
lassign [dict get $boxes $widest_cluster] x0 y0 x1 y1
puts [format "info: largest cluster spare_%d: %.2f x %.2f um" $widest_cluster [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]

# clusters clear of the keep-out and of the macros with their halos
set halo [expr {round($settings(macro_halo) * $dbu)}]
set keep_clear {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_clear [list "hard blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_clear [list "macro [$macro getName] with halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set clashes 0
dict for {number box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach area $keep_clear {
        lassign $area what bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            fail "cluster $number overlaps the $what"
            incr clashes
        }
    }
}
if {!$clashes} { pass "no cluster overlaps the [llength $macros] macros with their halos or a hard blockage" }

# Distance to the nearest cluster centre, on a grid of buckets the size of the reach: a centre within
# reach lies in the cell's own bucket or a neighbour, and a cell with none there is measured against all.
set bucket [expr {$reach * $dbu}]
array set buckets {}
dict for {number centre} $centres {
    lassign $centre x y
    lappend buckets([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) [list $x $y $number]
}
set worst 0.0
set worst_cell ""
set worst_cluster ""
foreach cell $cells {
    lassign $cell x y inst
    set i [expr {int(floor($x / $bucket))}]
    set j [expr {int(floor($y / $bucket))}]
    set nearest 1e30
    set nearest_cluster ""
    foreach key [list [expr {$i - 1}],[expr {$j - 1}] $i,[expr {$j - 1}] [expr {$i + 1}],[expr {$j - 1}] \
                      [expr {$i - 1}],$j $i,$j [expr {$i + 1}],$j \
                      [expr {$i - 1}],[expr {$j + 1}] $i,[expr {$j + 1}] [expr {$i + 1}],[expr {$j + 1}]] {
        if {![info exists buckets($key)]} continue
        foreach centre $buckets($key) {
            lassign $centre cx cy number
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $number
            }
        }
    }
    if {$nearest > $bucket} {
        dict for {number centre} $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $number
            }
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $inst
        set worst_cluster $nearest_cluster
    }
}
set message [format "%d standard cells, furthest %s at %.2f um from spare_%d, reach %.1f um" \
    [llength $cells] [$worst_cell getName] [um $worst] $worst_cluster $reach]
if {[um $worst] > $reach} { fail $message } else { pass $message }

# the cluster beside the reply registers
set xs 0.0
set ys 0.0
set near 0
foreach inst [$block getInsts] {
    if {![regexp $settings(spare_near) [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr near
}
if {$near} {
    set x [expr {$xs / $near}]
    set y [expr {$ys / $near}]
    set nearest 1e30
    dict for {number centre} $centres {
        lassign $centre cx cy
        if {hypot($x - $cx, $y - $cy) < $nearest} {
            set nearest [expr {hypot($x - $cx, $y - $cy)}]
            set nearest_cluster $number
        }
    }
    puts [format "info: spare_%d lies %.2f um from the middle of the %d reply registers" $nearest_cluster [um $nearest] $near]
}

if {$failures} {
    puts "check_spares: $failures failures"
    exit 1
}
puts "check_spares: passed"
