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
