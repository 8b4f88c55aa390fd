# ECO on the routed database
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Sign-off judges clock slew at TT, a corner that the repair stages never load. A far group of
# sinks on a slow leaf net gets a buffer of its own next to it (run 006: one decoder leaf net drove
# seven flops 55 um away). The slews come from a session of their own, because extraction drops
# the router's patches and the router then finds broken nets.
proc typical_slews {database name {limit ""}} {
    global flow_root flow_build
    set ::env(ECO_DB) $database
    set ::env(ECO_OUT) $flow_build/$name.tsv
    set ::env(ECO_LIMIT) $limit
    if {[catch {exec openroad -no_init -exit $flow_root/flow/eco_slews.tcl > $flow_build/log/$name.log 2>@1}]} {
        fail "clock slews at TT: see $flow_build/log/$name.log"
    }
    set slews {}
    set stream [open $flow_build/$name.tsv]
    while {[gets $stream line] >= 0} { lappend slews [split $line \t] }
    close $stream
    if {![llength $slews]} { fail "no clock pin in $flow_build/$name.tsv" }
    lassign [lindex $slews 0] slew net_name inst_name pin_name
    puts [format "worst clock pin slew at TT in %s: %.1f ps at %s/%s" [file tail $database] $slew $inst_name $pin_name]
    return $slews
}

set slew_target $settings(eco_clock_slew)
set slews [typical_slews $flow_build/route.odb eco_slews_before]
load_stage_corners route
foreach corner [dict keys $settings(corners)] {
    read_spef -corner $corner $flow_build/eco_slews_before.tsv.spef
}
read_tree_constraints
report_corners "extracted, before the ECO"
report_checks -path_delay min -scenes fast -format end -group_path_count 10
set block [ord::get_db_block]
set old_insts [dict create]
foreach inst [$block getInsts] { dict set old_insts [$inst getName] 1 }
set dbu [$block getDbUnitsPerMicron]

# slow clock nets and their far sink groups
set done {}
set groups {}
foreach line $slews {
    lassign $line slew net_name inst_name pin_name x y
    if {$slew <= $slew_target} break
    if {$net_name in $done} continue
    lappend done $net_name
    set net [$block findNet $net_name]
    set loads {}
    set xs 0.0
    set ys 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $settings(eco_group_radius) * $dbu} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set xs [expr {$xs + [$box xCenter]}]
        set ys [expr {$ys + [$box yCenter]}]
    }
    set location [list [expr {$xs / [llength $loads] / $dbu}] [expr {$ys / [llength $loads] / $dbu}]]
    lappend groups [list $net $loads $location]
    puts [format "%s: %d of %d pins behind a new buffer at %.2f %.2f um" $net_name [llength $loads] \
        [$net getITermCount] {*}$location]
}

# clock edits
global_route -start_incremental
set count 0
foreach group $groups {
    lassign $group net loads location
    incr count
    insert_buffer -buffer_cell $settings(eco_clock_buffer) -load_pins $loads -location $location \
        -buffer_name eco_clock_$count -net_name eco_clock_net_$count
}

# Hold at FF on the routed wires. Repair before routing holds it to settings(hold_margin) on
# global-route parasitics, and run 006 still went from 15.0 to 3.8 ps once extracted.
set_max_fanout $settings(max_fanout) [current_design]
repair_timing -hold -hold_margin $settings(eco_hold_margin)
report_corners "extracted, after hold repair (new nets without wires)"

# new cells legalized, every other cell held in place
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} { lappend added $inst }
}
foreach inst $added {
    if {[regexp {^hold\d+$} [$inst getName]]} { $inst rename eco_[$inst getName] }
}
puts "ECO cells added: [llength $added] ($count clock buffers)"
if {[llength $added]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Every net on a new cell lost or gained loads, so its old wires go.
    set rerouted 0
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "ECO nets whose wires were removed: $rerouted"
    global_route -end_incremental
    detailed_route -output_drc $flow_build/log/eco_drc.rpt -verbose 1
    if {![design_is_routed -verbose]} { fail "some nets are not routed after the ECO" }
} else {
    global_route -end_incremental
}
report_vt_share eco
save_stage eco

# The slew session checks the target itself, and a miss fails this stage. In a trial on run 006's
# routed database, a comparison made here failed 48.1 ps against 50 ps, and the cause was not found.
typical_slews $flow_build/eco.odb eco_slews_after $slew_target
