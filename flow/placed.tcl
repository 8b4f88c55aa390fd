# Placement repair and legalization: design rules, setup repair and detailed placement, then the
# checks that CI holds the placed database to
source [file join [file dirname [info script]] setup.tcl]
load_stage stitch

read_flow_constraints

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(setup_margin) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
report_vt_share placed

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# constraints and supply
check_constraints
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $flow_build/log/grid_$net.rpt} message]} {
        fail "$net grid: $message"
    }
}

save_stage placed
