# Release 1.1 ECO: saturating counters on a copy of the routed release 1.0 database
#
# The cells of build/eco1/counter_force.v (eco/counter_force.v, mapped by yosys) go in ahead of
# the 192 counter registers' D pins. Every register keeps its cell and name, every placed cell
# stays where it is, and only the changed nets are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set start $::env(ECO1_START)
set start_spef $::env(ECO1_START_SPEF)
set patch_netlist $::env(ECO1_PATCH_NETLIST)
set hold_margin 15
set added_prefix eco1_

# timing on extracted parasitics: worst slack over all endpoints and over the counter registers
proc counter_slack {corner side} {
    set worst 1e30
    foreach pin $::counter_pins {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc report_eco_slack {title} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "slack %s: setup at SS %.1f ps (counters %.1f), hold at FF %.1f ps (counters %.1f)" $title \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [counter_slack slow max] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [counter_slack fast min]]
}

proc read_extracted {spef} {
    foreach corner [dict keys $::settings(corners)] { read_spef -corner $corner $spef }
}

load_corners $start
read_extracted $start_spef
read_tree_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers the patch reads and writes
set groups {counter granted dropped stale failed tag access}
# OpenDB keeps the netlist's escaped brackets in these names.
set patterns {
    counter {^u_control\.counter_q\\\[(\d+)\\\]\$}
    granted {^u_window\.granted_q\\\[(\d+)\\\]\$}
    dropped {^u_window\.dropped_q\\\[(\d+)\\\]\$}
    stale   {^u_window\.stale_q\\\[(\d+)\\\]\$}
    failed  {^g_decoder\\\[(\d+)\\\]\.u_decoder\.result_failed\$}
    tag     {^u_syndrome\.tag_mismatch\\\[(\d+)\\\]\$}
    access  {^u_ingress\.access\$()}
}
set expected {counter 192 granted 10 dropped 10 stale 5 failed 5 tag 8 access 1}
set registers [dict create]
foreach inst [$block getInsts] {
    foreach group $groups {
        if {[regexp [dict get $patterns $group] [$inst getName] -> index]} {
            if {$index eq ""} { set index 0 }
            dict set registers $group $index $inst
        }
    }
}
foreach group $groups {
    set count [expr {[dict exists $registers $group] ? [dict size [dict get $registers $group]] : 0}]
    if {$count != [dict get $expected $group]} {
        fail "found $count $group registers, expected [dict get $expected $group]"
    }
}

set counter_pins {}
dict for {index inst} [dict get $registers counter] {
    lappend counter_pins [get_pins "[$inst getName]/D"]
}
report_eco_slack "before the ECO (release 1.0 parasitics)"

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

# a net's logical source, through the repair buffers
proc source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [pin_net [$driver getInst] A]
    }
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "net [$net getName] has no driver"
}

# Each counter's not-reset-and-not-cleared net is the input that the last gates ahead of its 32 D
# pins share (an OA21 with the reset register in release 1.0). At most one bit may take it through
# other logic.
set keep_nets {}
for {set counter 0} {$counter < 6} {incr counter} {
    set uses [dict create]
    for {set bit 0} {$bit < 32} {incr bit} {
        set inst [dict get $registers counter [expr {$counter * 32 + $bit}]]
        set gate [driver_inst [source_net [pin_net $inst D]]]
        set inputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[source_net [$iterm getNet]] getName] }
        }
        foreach name [lsort -unique $inputs] { dict incr uses $name }
    }
    set best ""
    set best_uses 0
    dict for {name count} $uses {
        if {$count > $best_uses} { set best $name; set best_uses $count }
    }
    if {$best_uses < 31} { fail "counter $counter: no input shared by the gates ahead of its D pins ($best_uses of 32)" }
    set keep_net [$block findNet $best]
    set keep_gate [driver_inst $keep_net]
    puts [format "counter %d: reset-or-clear net %s from %s (%s), shared by %d of 32 D gates" $counter $best \
        [$keep_gate getName] [[$keep_gate getMaster] getName] $best_uses]
    if {$best in $keep_nets} { fail "counters share the reset-or-clear net $best" }
    lappend keep_nets $best
}

# port bits of the patch module and the release 1.0 nets they meet
set port_nets [dict create]
set old_d_nets {}
for {set index 0} {$index < 192} {incr index} {
    set inst [dict get $registers counter $index]
    dict set port_nets "counter_qn\[$index\]" [pin_net $inst QN]
    dict set port_nets "d_in\[$index\]" [pin_net $inst D]
    lappend old_d_nets [pin_net $inst D]
}
for {set counter 0} {$counter < 6} {incr counter} {
    dict set port_nets "keep\[$counter\]" [$block findNet [lindex $keep_nets $counter]]
}
dict set port_nets access_qn [pin_net [dict get $registers access 0] QN]
foreach {group port} {granted granted_qn dropped dropped_qn stale stale_qn failed failed_qn tag tag_qn} {
    dict for {index inst} [dict get $registers $group] {
        dict set port_nets "$port\[$index\]" [pin_net $inst QN]
    }
}

# patch cells, as yosys wrote them
set stream [open $patch_netlist]
set text [read $stream]
close $stream
set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {![llength $cells]} { fail "$patch_netlist: no cells" }
if {[regexp {\massign\M} $text]} { fail "$patch_netlist: assign statements are not handled" }

set old_insts [dict create]
foreach inst [$block getInsts] { dict set old_insts [$inst getName] 1 }
set old_nets [$block getNets]
set new_nets [dict create]
set added {}
set number 0

proc patch_net {name} {
    global port_nets new_nets block added_prefix
    set name [string trim $name]
    if {[regexp {^d_out\[(\d+)\]$} $name]} {
        set name "d_out_[string range $name 6 end-1]"
    }
    if {[dict exists $port_nets $name]} { return [dict get $port_nets $name] }
    if {![dict exists $new_nets $name]} {
        set net_name $added_prefix[string map {[ _ ] {} \\ {} . _} [string trim $name _]]
        if {[$block findNet $net_name] ne "NULL"} { fail "net $net_name exists already" }
        dict set new_nets $name [odb::dbNet_create $block $net_name]
    }
    return [dict get $new_nets $name]
}

# Filler makes room for the new cells, and every filler that no new cell covers goes back under
# its own name and place.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "fillers lifted: [llength $fillers]"

global_route -start_incremental

# Flop D pins move to the patch outputs before any cell goes in, so each old D net keeps only its
# driver until the patch's OR gate joins it.
for {set index 0} {$index < 192} {incr index} {
    set iterm [[dict get $registers counter $index] findITerm D]
    $iterm disconnect
    $iterm connect [patch_net "d_out_$index"]
}
foreach {all master_name cell_name pins} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    incr number
    set inst [odb::dbInst_create $block $master ${added_prefix}cell_$number]
    lappend added $inst
    foreach {all pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$master_name has no pin $pin" }
        $iterm connect [patch_net $net_name]
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
set by_type [dict create]
foreach inst $added { dict incr by_type [[$inst getMaster] getName] }
puts "patch cells: [llength $added] from $patch_netlist"
dict for {type count} [lsort -stride 2 $by_type] { puts "  $type $count" }

# Start places: each cell at the mean of the placed pins on its nets, repeated so that inner cells
# settle between their neighbours.
proc place_at_neighbours {insts rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            set xs 0.0
            set ys 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    set box [$neighbour getBBox]
                    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
                    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {int($xs / $count)}] [expr {int($ys / $count)}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}

proc legalize_new {insts} {
    global block old_insts
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set unplaced {}
    foreach inst $insts {
        if {![$inst isPlaced]} { lappend unplaced $inst }
    }
    place_at_neighbours $unplaced 4

    # A new cell that abuts a held one can leave the held cell's pin without access point
    # (DRT-1231 on an untouched scan input in the first trial), so new cells keep a site clear
    # on each side.
    set names {}
    foreach inst $insts { lappend names [$inst getName] }
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
    foreach inst $held { $inst setPlacementStatus PLACED }
}

legalize_new $added

# Only the new cells may be sized or buffered: every release 1.0 cell and net is held. Its hold
# endpoints between 13 and 15 ps stay as signed off.
proc hold_release_10 {flag} {
    global block old_insts old_nets
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]]} { $inst setDoNotTouch $flag }
    }
    foreach net $old_nets { $net setDoNotTouch $flag }
}

proc new_insts {} {
    global block old_insts
    set insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_insts [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

proc repair_new {title estimate} {
    global settings hold_margin
    hold_release_10 1
    set_max_fanout $settings(max_fanout) [current_design]
    if {$estimate} { estimate_parasitics -placement }
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    hold_release_10 0
    legalize_new [new_insts]
    report_eco_slack $title
}

# Every net on a new cell gained or lost pins, so its old wires go.
proc unroute_changed {} {
    set removed 0
    foreach inst [new_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
    }
    return $removed
}

# The router can stop on a pin without access point (DRT-1231) on a net that the ECO did not
# touch. That net's wires go too, and the route is run again.
proc route_changed {round} {
    global flow_build block
    set removed [unroute_changed]
    global_route -end_incremental
    for {set attempt 1} 1 {incr attempt} {
        utl::teeStringBegin
        set status [catch {detailed_route -output_drc $flow_build/log/eco1_drc_$round.rpt -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$status} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $attempt == 4} { fail "detailed route of ECO round $round: $message" }
        global_route -start_incremental
        foreach {all pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net at $pin" }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr removed
            puts "round $round: $pin has no access point, so the wires of [$net getName] go too"
        }
        global_route -end_incremental
    }
    if {![design_is_routed -verbose]} { fail "some nets are not routed after ECO round $round" }
    puts "round $round: wires removed from $removed nets, then routed"
}

# parasitics of the routed database, from a session of its own because extraction drops the
# router's patches, and the TT clock slews with them
proc extract_routed {name} {
    global flow_root flow_build settings
    save_stage $name
    set ::env(ECO_DB) $flow_build/$name.odb
    set ::env(ECO_OUT) $flow_build/${name}_slews.tsv
    set ::env(ECO_LIMIT) $settings(eco_clock_slew)
    if {[catch {exec openroad -no_init -exit $flow_root/flow/eco_slews.tcl > $flow_build/log/${name}_slews.log 2>@1}]} {
        fail "extraction and clock slews of $name: see $flow_build/log/${name}_slews.log"
    }
    puts [exec grep {^worst clock pin slew} $flow_build/log/${name}_slews.log]
    read_extracted $flow_build/${name}_slews.tsv.spef
    read_tree_constraints
}

# round 1 on estimated wires, then on the extracted ones while a counter endpoint misses
repair_new "after repair on estimated parasitics" 1
route_changed 1
extract_routed eco1_round1
report_eco_slack "after routing, extracted"
set round 1
while {$round < 3 && ([counter_slack fast min] < $hold_margin || [counter_slack slow max] < 0)} {
    incr round
    global_route -start_incremental
    repair_new "round $round, after repair on extracted parasitics" 0
    route_changed $round
    extract_routed eco1_round$round
    report_eco_slack "round $round, after routing, extracted"
}
if {[counter_slack fast min] < 0 || [counter_slack slow max] < 0} { fail "counter paths still miss after $round rounds" }

# what changed
set added [new_insts]
set by_type [dict create]
foreach inst $added { dict incr by_type [[$inst getMaster] getName] }
puts "ECO cells added: [llength $added]"
dict for {type count} [lsort -stride 2 $by_type] { puts "  $type $count" }
set changed {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed [$net getName] }
    }
}
set changed [lsort -unique $changed]
puts "ECO nets rerouted: [llength $changed]"
foreach name $changed { puts "  $name" }

source [file join [file dirname [info script]] eco1_finish.tcl]
