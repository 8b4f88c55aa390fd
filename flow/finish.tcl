# Finishing: filler in every gap, the final database, DEF and netlist, then timing on extracted
# parasitics at both corners
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners eco

if {[info exists settings(abstract_fence)] && $settings(abstract_fence)} { remove_fence }

# Filler only: decap cells placed after routing can break spacing to the wires.
filler_placement $settings(fill_cells)
check_placement -verbose
global_connect

set block [ord::get_db_block]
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
puts "left out of the netlist: $physical"

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $flow_build/6_final.def
write_verilog -remove_cells $physical $flow_build/6_final.v

# timing on extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/6_final.spef
foreach corner [dict keys $settings(corners)] {
    read_spef -corner $corner $flow_build/6_final.spef
}
read_tree_constraints
report_corners final
report_port_skew
report_vt_share final
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
puts "mean clock arrival: [format %.1f [mean_clock_arrival clk slow]] ps slow, [format %.1f [mean_clock_arrival clk fast]] ps fast"
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
