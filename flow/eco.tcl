# ECO on the routed database: clock pins whose slew at TT passes the clock slew target
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Sign-off judges clock slew at TT, a corner that the repair stages never load. A far group of
# sinks on a slow leaf net gets a buffer of its own next to it (run 006: one decoder leaf net drove
# seven flops 55 um away). The slews come from a session of their own, because extraction drops
# the router's patches and the router then finds broken nets.
proc typical_slews {database name} {
    global flow_root flow_build
    set ::env(ECO_DB) $database
    set ::env(ECO_OUT) $flow_build/$name.tsv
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

set target $settings(eco_clock_slew)
set slews [typical_slews $flow_build/route.odb eco_slews_before]
load_stage route
read_tree_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow clock nets and their far sink groups
set done {}
set groups {}
foreach line $slews {
    lassign $line slew net_name inst_name pin_name x y
    if {$slew <= $target} break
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

# the edits, with every other cell held in place while the new ones are legalized
if {[llength $groups]} {
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set count 0
    foreach group $groups {
        lassign $group net loads location
        incr count
        insert_buffer -buffer_cell $settings(eco_clock_buffer) -load_pins $loads -location $location \
            -buffer_name eco_clock_$count -net_name eco_clock_net_$count
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # The old net lost its far loads, so its wires go too.
    foreach group $groups {
        set net [lindex $group 0]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_build/log/eco_drc.rpt -verbose 1
    if {![design_is_routed -verbose]} { fail "some nets are not routed after the ECO" }
}
save_stage eco

set slews [typical_slews $flow_build/eco.odb eco_slews_after]
if {[lindex $slews 0 0] > $target} {
    file delete $flow_build/eco.odb
    fail "clock pin slew at TT still over $target ps after the ECO"
}
