# Detailed route on M1 to M7 (M8 and M9 carry supply only), antenna check and DRC summary
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_build/groute.odb

set_routing_layers -signal M2-[lindex $settings(signal_layers) 1] -clock [join $settings(clock_layers) -]
set drc_report $flow_build/log/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $flow_build/log/route_maze.log -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $flow_build/log/route_antennas.rpt
if {![design_is_routed -verbose]} { fail "some nets are not routed" }

# markers left by the router, by rule and layer
set counts {}
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set rule ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} [string trim $line] -> rule]} continue
        if {$rule ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
            dict incr counts "$rule $layer"
            set rule ""
        }
    }
    close $stream
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "router violations: $total"
dict for {key count} $counts { puts "  $key: $count" }

report_design_area
save_stage route
