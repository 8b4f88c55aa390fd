# Hand-off views of the final database: LEF abstract, netlist and SDC once, and for the corner in
# VIEW_CORNER (slow, typical or fast) its SPEF and a Liberty timing model. Each corner gets its own
# session, because with several corners loaded every model takes the slow clock-to-output.
source [file join [file dirname [info script]] setup.tcl]
set route_build [file normalize [expr {[info exists ::env(ROUTE_BUILD)] ? $::env(ROUTE_BUILD) : "$flow_root/build/route"}]]
set views $route_build/views
file mkdir $views

set corner $::env(VIEW_CORNER)
set suffixes {slow SS typical TT fast FF}
if {![dict exists $suffixes $corner]} { fail "unknown corner $corner" }
set suffix [dict get $suffixes $corner]

read_db $route_build/6_final.odb
foreach vt $settings(vt) {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*] { read_liberty $file }
    }
}
foreach master [list $settings(bank_master) $settings(delay_master)] {
    read_liberty $platform/lib/NLDM/$master.lib
}

# once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fec_rx.lef
    write_verilog $views/fec_rx.v
    file copy -force $flow_root/constraints/fec_rx_func.sdc $views/fec_rx_func.sdc
    file copy -force $flow_root/constraints/fec_rx_shift.sdc $views/fec_rx_shift.sdc
}

# parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fec_rx_$corner.spef

# Timing model from the functional constraints with the tree built. Every driving cell is taken
# off again, the clock port's too, since write_timing_model counts it into every arc.
set ::clock_tree_built 1
read_constraints $flow_root/constraints/fec_rx_func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
write_timing_model -library_name fec_rx_$corner $views/fec_rx_$corner.lib
puts "views for $corner in $views"
