# Shared by the flow stages: settings, threads, libraries and the strict constraint reader

set flow_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_BUILD)]} {
    set flow_build [file normalize $::env(FLOW_BUILD)]
} else {
    set flow_build $flow_root/build/flow
}
source $flow_root/flow/settings.tcl
source $flow_root/flow/shape.tcl

# level: settings overlay and functional constraints, fec_rx's by default
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach overlay $::env(FLOW_SETTINGS) { source $flow_root/$overlay }
}
set flow_sdc constraints/fec_rx_func.sdc
if {[info exists ::env(FEC_SDC)] && $::env(FEC_SDC) ne ""} {
    set flow_sdc $::env(FEC_SDC)
}
set_thread_count $settings(threads)

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set liberty_files {}
foreach vt $settings(vt) {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_$settings(corner)_nldm_*.lib*]
    }
}
set macro_lefs {}
foreach master [list $settings(bank_master) $settings(delay_master)] {
    lappend macro_lefs $platform/lef/$master.lef
    lappend liberty_files $platform/lib/NLDM/$master.lib
}

proc fail {message} {
    puts stderr "FLOW-ERROR: $message"
    exit 1
}

proc read_libraries {} {
    foreach file $::liberty_files { read_liberty $file }
}

proc load_stage {name} {
    read_db $::flow_build/$name.odb
    read_libraries
}

proc save_stage {name} {
    write_db $::flow_build/$name.odb
    puts "saved $::flow_build/$name.odb"
}

# A query that matches nothing is only a warning in OpenSTA, so while the SDC is read every
# get_* command is wrapped to stop the stage instead.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                fail "[info script]: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {uplevel #0 [list source $file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_loose_$query ::$query
    }
    if {$status} { fail "$file: $message" }
}

# Flow view of the constraints: scan_en is constant in functional sign-off and has 10 ns in shift,
# so its setup paths at the functional period are left unrepaired; its hold paths stay timed.
proc read_flow_constraints {} {
    global flow_root flow_sdc settings
    read_constraints $flow_root/$flow_sdc
    set_false_path -setup -from [get_ports scan_en]
    set_parasitics
    set_routing_layers -signal M2-[lindex $settings(signal_layers) 1] -clock [join $settings(clock_layers) -]
    set_global_routing_layer_adjustment M2-[lindex $settings(signal_layers) 1] $settings(layer_adjustment)
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}
}

# Timing checks that CI holds every stage to. Before the chains are stitched, a scan flop's SI pin
# has no net and shows as an unconstrained endpoint; those alone are let through.
proc check_constraints {} {
    set report $::flow_build/log/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set stream [open $report]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set block [ord::get_db_block]
    set problems {}
    set open_inputs 0
    foreach line $lines {
        set pin [string trim $line]
        if {[regexp {^(.*)/SI$} $pin -> name]} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
                incr open_inputs
                continue
            }
        }
        if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $pin]} continue
        lappend problems $line
    }
    if {[llength $problems]} {
        puts [join $problems \n]
        fail "check_setup found unclocked registers, unconstrained endpoints or loops (see $report)"
    }
    if {$open_inputs} { puts "check_setup: $open_inputs scan inputs wait for stitching" }
}

# SLVT share of the standard cells. Repair may swap failing paths to SLVT, and a level that
# plans a budget (settings(slvt_budget), a fraction of the cells) stops the stage above it.
proc report_vt_share {title} {
    global settings
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set share [expr {$cells ? double($slvt) / $cells : 0}]
    puts [format "SLVT %s: %d of %d cells, %.1f%%" $title $slvt $cells [expr {100 * $share}]]
    if {[info exists settings(slvt_budget)] && $share > $settings(slvt_budget)} {
        fail [format "SLVT share %.1f%% is over the budget of %.1f%%" [expr {100 * $share}] [expr {100 * $settings(slvt_budget)}]]
    }
}

proc set_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Bit slices: bit k of a bus of n bits lies on row first + floor((k + 0.5) * count / n), counted from
# the bottom of the core, so pins and slice registers of one bit share a row.
proc bit_row {bit bits first count} {
    return [expr {$first + int(floor(($bit + 0.5) * $count / double($bits)))}]
}

proc row_y {block row} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {[[$block getCoreArea] yMin] + $row * round(0.27 * $dbu)}]
}

# rows below the keep-out, where the east pins and the egress slices go
proc east_rows {block} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {([lindex [keepout_box $block] 1] - [[$block getCoreArea] yMin]) / round(0.27 * $dbu)}]
}

# rows over which the tx pins and the egress slices spread
proc tx_rows {block} {
    global settings
    if {$settings(tx_rows) eq ""} { return [east_rows $block] }
    if {$settings(tx_rows) > [east_rows $block]} { fail "settings(tx_rows) $settings(tx_rows) is more than the [east_rows $block] rows below the keep-out" }
    return $settings(tx_rows)
}

proc core_rows {block} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {[[$block getCoreArea] dy] / round(0.27 * $dbu)}]
}
