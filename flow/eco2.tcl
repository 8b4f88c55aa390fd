# fec_rx_1000b-eco2: the revision register on spare cells of a copy of the routed fec_rx_1000b database
#
# The gates of the mapped revision term (eco/revision_decode.v) take free spares of their own type,
# each near the pins it joins, and the join points from scripts/eco2_points.py move onto the term's
# outputs. No cell is added, moved, resized or removed: only the changed nets are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set start $::env(ECO2_START)
set start_spef $::env(ECO2_START_SPEF)
set points_file $::env(ECO2_POINTS)
set patch_netlist $::env(ECO2_PATCH_NETLIST)
set prefix eco2_

load_corners $start
foreach corner [dict keys $settings(corners)] { read_spef -corner $corner $start_spef }
read_tree_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# join points
set points [dict create]
set reply_pins {}
set stream [open $points_file]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        row { dict set points row [lindex $fields 1] [lindex $fields 2] }
        refused { dict set points refused [lrange $fields 1 end] }
        value { dict set points value [lindex $fields 1] [lrange $fields 2 end] }
        default { fail "$points_file: unknown line $line" }
    }
}
close $stream
foreach key {row refused value} {
    if {![dict exists $points $key]} { fail "$points_file has no $key line" }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc find_pin {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} { fail "no pin $name" }
    return $iterm
}

# reply registers: slack at their D pins before and after
foreach inst [$block getInsts] {
    if {[regexp {^u_control\.(?:refused_q|value_q)} [string map {\\ {}} [$inst getName]]]} {
        lappend reply_pins [get_pins "[$inst getName]/D"]
    }
}
proc reply_slack {side} {
    set worst 1e30
    foreach pin $::reply_pins {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc report_eco_slack {title} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "slack %s: setup at SS %.1f ps (reply registers %.1f), hold at FF %.1f ps (reply registers %.1f)" $title \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [reply_slack max] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [reply_slack min]]
}
report_eco_slack "before the ECO (fec_rx_1000b parasitics)"

# ports of the patch module and the nets they meet
set port_nets [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_nets "op_n\[$bit\]" [find_net [dict get $points row $bit]]
    dict set port_nets "address_n\[$bit\]" [find_net [dict get $points row [expr {$bit + 8}]]]
}
lassign [dict get $points refused] refused_net refused_mode refused_depth refused_loads
dict set port_nets refused_in [find_net $refused_net]
set moves [list refused_out [split $refused_loads " "]]
set value_or {}
set index 0
foreach bit [lsort -integer [dict keys [dict get $points value]]] {
    lassign [dict get $points value $bit] net mode depth loads
    dict set port_nets "value_in\[$index\]" [find_net $net]
    lappend moves "value_out_$index" [split $loads " "]
    set value_or [expr {$mode eq "or" ? "1" : "0"}]$value_or
    incr index
}
if {$index != 4} { fail "$points_file names $index data bits, the patch module takes 4" }
puts "joins: refused $refused_net ($refused_mode), data bits [dict keys [dict get $points value]]"

# patch cells, as yosys mapped them onto the spare types
set stream [open $patch_netlist]
set text [read $stream]
close $stream
set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {![llength $cells]} { fail "$patch_netlist: no cells" }
if {[regexp {\massign\M} $text]} { fail "$patch_netlist: assign statements are not handled" }

set new_nets [dict create]
proc patch_net {name} {
    global port_nets new_nets block prefix
    set name [string trim $name]
    if {[regexp {^value_out\[(\d+)\]$} $name -> bit]} { set name value_out_$bit }
    if {[dict exists $port_nets $name]} { return [dict get $port_nets $name] }
    if {![dict exists $new_nets $name]} {
        set net_name $prefix[string map {[ _ ] {} \\ {} . _} [string trim $name _]]
        if {[$block findNet $net_name] ne "NULL"} { fail "net $net_name exists already" }
        dict set new_nets $name [odb::dbNet_create $block $net_name]
    }
    return [dict get $new_nets $name]
}

# free spares by master, with their places
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster type] || $type in {tie flop}} continue
    if {![$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    dict lappend free [[$inst getMaster] getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each patch gate's place is the mean of the pins it meets, repeated so that the inner gates settle
# between the fixed pins; the gates then take the nearest free spare of their type, those with the
# most fixed pins first. A fixed pin counts four times, so that a join gate stays beside the logic
# it joins and the revision term's one long net runs from the decode to the joins.
set gates {}
foreach {all master_name cell_name pins} $cells {
    set connections {}
    foreach {all pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        lappend connections $pin [string trim $net_name]
    }
    lappend gates [list $cell_name $master_name $connections]
}
proc fixed_points {net_name} {
    global port_nets moves block
    set points {}
    if {[dict exists $port_nets $net_name]} {
        foreach iterm [[dict get $port_nets $net_name] getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getBBox] }
        }
    }
    if {[regexp {^value_out\[(\d+)\]$} $net_name -> bit]} { set net_name value_out_$bit }
    if {[dict exists $moves $net_name]} {
        foreach pin [dict get $moves $net_name] { lappend points [[[find_pin $pin] getInst] getBBox] }
    }
    return [lmap box $points {list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]}]
}
set place [dict create]
foreach gate $gates {
    lassign $gate name master connections
    set fixed {}
    dict for {pin net} $connections { lappend fixed {*}[fixed_points $net] }
    dict set place $name [list $fixed [[$block getDieArea] xCenter] [[$block getDieArea] yCenter]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach gate $gates {
        lassign $gate name master connections
        lassign [dict get $place $name] fixed
        set xs 0.0
        set ys 0.0
        set count 0
        foreach point $fixed {
            set xs [expr {$xs + 4 * [lindex $point 0]}]
            set ys [expr {$ys + 4 * [lindex $point 1]}]
            incr count 4
        }
        foreach other $gates {
            lassign $other other_name other_master other_connections
            if {$other_name eq $name} continue
            set shared 0
            foreach net [dict values $connections] {
                if {$net in [dict values $other_connections] && ![dict exists $port_nets $net]} { set shared 1 }
            }
            if {$shared} {
                lassign [dict get $place $other_name] other_fixed x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
        }
        dict set place $name [list $fixed [expr {$xs / $count}] [expr {$ys / $count}]]
    }
}
set used [dict create]
set assigned [dict create]
foreach gate [lsort -command {apply {{a b} {
    expr {[llength [lindex [dict get $::place [lindex $b 0]] 0]] - [llength [lindex [dict get $::place [lindex $a 0]] 0]]}
}}} $gates] {
    lassign $gate name master connections
    lassign [dict get $place $name] fixed x y
    set best ""
    set best_distance 1e30
    foreach entry [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign $entry inst sx sy
        if {[dict exists $used [$inst getName]]} continue
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare $master for patch cell $name" }
    dict set used [$best getName] 1
    dict set assigned $name $best
    puts [format "spare %s (%s) for %s, %.1f um from its place" [$best getName] $master $name [expr {$best_distance / $dbu}]]
}

# Rewiring: each used spare leaves its tie net and loses its dont_touch; the tie net is held again
# after. The join points' loads then move to the patch outputs.
global_route -start_incremental
set changed {}
foreach gate $gates {
    lassign $gate name master connections
    set inst [dict get $assigned $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $held
            lappend changed $net
        }
    }
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$master has no pin $pin" }
        set net [patch_net $net_name]
        $iterm connect $net
        lappend changed $net
    }
}
foreach {net_name pins} $moves {
    set net [patch_net $net_name]
    foreach pin $pins {
        set iterm [find_pin $pin]
        lappend changed [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    lappend changed $net
}
foreach gate $gates {
    set inst [dict get $assigned [lindex $gate 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# routing of the changed nets alone, inside the abstract's fence
set names [lsort -unique [lmap net $changed {$net getName}]]
set removed 0
foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
if {[info exists settings(abstract_fence)] && $settings(abstract_fence)} { fence_wiring }
global_route -end_incremental
detailed_route -output_drc $flow_build/log/eco2_drc.rpt -verbose 1
if {![design_is_routed -verbose]} { fail "some nets are not routed after the ECO" }
if {[info exists settings(abstract_fence)] && $settings(abstract_fence)} { remove_fence }
puts "ECO nets: [llength $names] changed, wires removed from $removed, then routed"
foreach name $names { puts "  $name" }

# spares used, and their distance to the pins they join
set by_type [dict create]
dict for {name inst} $assigned {
    dict incr by_type [[$inst getMaster] getName]
    set box [$inst getBBox]
    set far 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other_box [[$other getInst] getBBox]
            set far [expr {max($far, hypot(([$box xMin] + [$box xMax] - [$other_box xMin] - [$other_box xMax]) / 2.0,
                                           ([$box yMin] + [$box yMax] - [$other_box yMin] - [$other_box yMax]) / 2.0))}]
        }
    }
    puts [format "spare used: %s %s at %.2f %.2f um, furthest pin %.1f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$far / $dbu}]]
}
puts "spares used: [dict size $assigned]"
dict for {type count} [lsort -stride 2 $by_type] { puts "  $type $count" }

# the final database, then timing on its own extracted parasitics
global_connect
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
}
save_stage 6_final
write_def $flow_build/6_final.def
write_verilog -remove_cells $physical $flow_build/6_final.v

set ::env(ECO_DB) $flow_build/6_final.odb
set ::env(ECO_OUT) $flow_build/eco2_slews.tsv
set ::env(ECO_LIMIT) $settings(eco_clock_slew)
if {[catch {exec openroad -no_init -exit $flow_root/flow/eco_slews.tcl > $flow_build/log/eco2_slews.log 2>@1}]} {
    fail "extraction and clock slews: see $flow_build/log/eco2_slews.log"
}
puts [exec grep {^worst clock pin slew} $flow_build/log/eco2_slews.log]
foreach corner [dict keys $settings(corners)] { read_spef -corner $corner $flow_build/eco2_slews.tsv.spef }
read_tree_constraints
report_eco_slack "after routing, extracted"
if {[reply_slack max] < 0 || [reply_slack min] < 0} { fail "a reply register misses after the ECO" }
set new_names [lmap net [dict values $new_nets] {$net getName}]
report_checks -path_delay max -through [get_nets $new_names] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets $new_names] -format full_clock_expanded -digits 1
