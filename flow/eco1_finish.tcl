# ECO finishing: the lifted fillers back where no new cell stands, filler in the sites around the new
# cells, the final database, DEF and netlist. Sourced by eco1.tcl, which sets fillers (name, master,
# x, y, orientation of every filler of the start database) and added (the new cells).

set taken [dict create]
foreach inst $added {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The placer's filler_placement does not see fillers made here by odb and fills over them, so the
# sites that a new cell leaves free in a lifted filler get fillers of its own Vt here.
proc make_filler {master_name x y orient} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco1_fill_[incr ::filler_number]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [$master getWidth]
}

set filler_number 0
set restored 0
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set gaps {}
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set spans {}
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { lappend spans $span }
        }
    }
    if {![llength $spans]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    regexp {_(S?L)$} $master_name -> vt
    set free $x
    foreach span [lsort -integer -index 0 $spans] {
        lappend gaps [list $free [lindex $span 0]]
        set free [expr {max($free, [lindex $span 1])}]
    }
    lappend gaps [list $free $right]
    foreach gap $gaps {
        lassign $gap from to
        if {$to <= $from} continue
        while {$to - $from >= 2 * $site} { incr from [make_filler FILLER_ASAP7_75t_$vt $from $y $orient] }
        if {$to - $from >= $site} { incr from [make_filler FILLERxp5_ASAP7_75t_$vt $from $y $orient] }
        if {$to != $from} { fail "filler gap of [expr {$to - $from}] dbu at $from $y" }
    }
    set gaps {}
}
puts "fillers restored in place: $restored of [llength $fillers], new fillers around the new cells: $filler_number"
check_placement -verbose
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
