# Two-corner timing for the stages after placement: SS for setup, FF for hold

set_thread_count $settings(route_threads)

# cell and macro Liberty of one corner; the register files have only a typical view
proc corner_liberty {suffix} {
    global platform settings
    set files {}
    foreach vt $settings(vt) {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
        }
    }
    foreach master [list $settings(bank_master) $settings(delay_master)] {
        lappend files $platform/lib/NLDM/$master.lib
    }
    return $files
}

proc load_corners {odb} {
    global settings
    read_db $odb
    define_corners {*}[dict keys $settings(corners)]
    dict for {corner suffix} $settings(corners) {
        foreach file [corner_liberty $suffix] { read_liberty -corner $corner $file }
    }
}

proc load_stage_corners {name} {
    load_corners $::flow_build/$name.odb
}

# Port budgets count from the mean clock arrival of the built tree, so the SDC is read again
# once the tree exists and its parasitics are estimated.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
}

proc report_corners {title} {
    global settings
    puts "timing $title"
    foreach corner [dict keys $settings(corners)] {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            puts [format "  %-5s %-5s wns %8.1f ps tns %10.1f ps" $corner $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
}

# Port registers are the first registers behind rx_* and rst_n and the last ahead of tx_*. The
# port budgets count from the mean clock arrival, so their arrival at SS, midway between early and
# late as the SDC helper takes it, is held within settings(port_skew_margin) of the mean where a
# level sets one (its limit is 5% of the period).
proc port_register_offsets {} {
    set mean [mean_clock_arrival clk slow]
    set cells {}
    foreach pin [get_fanout -from [get_ports {rx_* rst_n}] -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
    }
    foreach pin [get_fanin -to [get_ports tx_*] -startpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
    }
    if {![dict size $cells]} { fail "no port registers found" }
    set offsets {}
    foreach name [lsort [dict keys $cells]] {
        set inst [sta::sta_to_db_inst [dict get $cells $name]]
        set clock_pin [sta::find_pin $name/CLK]
        if {$clock_pin eq "NULL" || $clock_pin eq ""} { fail "port register $name has no CLK pin" }
        set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {![dict exists $arrival clk slow]} { fail "port register $name has no clk arrival at slow" }
        lappend offsets [list $inst [expr {[sta::time_sta_ui [dict get $arrival clk slow]] - $mean}]]
    }
    return [list $mean $offsets]
}

proc report_port_skew {} {
    global settings
    lassign [port_register_offsets] mean offsets
    set worst -1
    foreach entry $offsets {
        lassign $entry inst offset
        if {abs($offset) > $worst} {
            set worst [expr {abs($offset)}]
            set worst_name [$inst getName]
        }
    }
    puts [format "port skew: %.1f ps at %s, mean clock arrival %.1f ps, %d port registers" $worst $worst_name $mean [llength $offsets]]
    if {[info exists settings(port_skew_margin)] && $worst > $settings(port_skew_margin)} {
        fail [format "port skew %.1f ps is over the working margin of %.1f ps" $worst $settings(port_skew_margin)]
    }
}

# Bands between settings(abstract_box) and the die edge, in database units. A level that fences its
# wiring into the box (settings(abstract_fence)) obstructs every routing layer over them from global
# route to finishing, so that its abstract equals release 1.0's.
proc fence_bands {block} {
    global settings
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [lmap value $settings(abstract_box) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set bands {}
    foreach band [list [list [$die xMin] [$die yMin] [$die xMax] $y0] [list [$die xMin] $y1 [$die xMax] [$die yMax]] \
                      [list [$die xMin] $y0 $x0 $y1] [list $x1 $y0 [$die xMax] $y1]] {
        lassign $band left bottom right top
        if {$right > $left && $top > $bottom} { lappend bands $band }
    }
    return $bands
}

proc fence_wiring {} {
    set block [ord::get_db_block]
    set count 0
    foreach band [fence_bands $block] {
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            odb::dbObstruction_create $block $layer {*}$band
            incr count
        }
    }
    puts "abstract fence: $count obstructions"
}

proc remove_fence {} {
    set block [ord::get_db_block]
    set bands [fence_bands $block]
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $bands} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "abstract fence: removed $count obstructions"
}
