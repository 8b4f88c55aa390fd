# Global placement: routability driven and, in the full flow, timing driven, around the fixed
# macros and slices
source [file join [file dirname [info script]] setup.tcl]
load_stage slices

read_flow_constraints
check_constraints

# Each timing-driven iteration re-buffers the whole netlist. With two of them this stage took
# 12 minutes in run 008, so CI turns it off (FLOW_GPL_TIMING_DRIVEN=0) and leaves timing to the
# repair at placement.
set timing_driven $settings(gpl_timing_driven)
if {[info exists ::env(FLOW_GPL_TIMING_DRIVEN)]} { set timing_driven $::env(FLOW_GPL_TIMING_DRIVEN) }
set options [list -routability_driven -density $settings(place_density) -pad_left 1 -pad_right 1]
if {$timing_driven} { lappend options -timing_driven }
global_placement {*}$options

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage global
