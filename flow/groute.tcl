# Global route: per-layer capacity from the congestion map, repair on routed parasitics at both
# corners, antenna check
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts

set_parasitics
estimate_parasitics -placement
read_tree_constraints
foreach {layer adjustment} $settings(groute_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists settings(abstract_fence)] && $settings(abstract_fence)} { fence_wiring }

# first route
pin_access
global_route -congestion_report_file $flow_build/log/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route, before repair"

# repair on global-route parasitics; moved cells are routed again incrementally
set_max_fanout $settings(max_fanout) [current_design]
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/log/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $settings(route_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $settings(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/log/groute_congestion_timing.rpt -verbose
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing
check_antennas -report_file $flow_build/log/groute_antennas.rpt

estimate_parasitics -global_routing
report_corners "global route"
report_port_skew
report_vt_share "global route"
report_clock_latency
report_design_area
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_constraints
global_connect
save_stage groute
