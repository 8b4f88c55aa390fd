# Clock pin slews of a routed database at TT, on extracted parasitics, worst first (run by eco.tcl)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_DB)
foreach file [corner_liberty TT] { read_liberty $file }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT).spef
read_spef $::env(ECO_OUT).spef
read_tree_constraints
set_propagated_clock [all_clocks]

set slews {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    lappend slews [list [get_property $pin slew_max] [[$iterm getNet] getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$box xCenter] [$box yCenter]]
}
set stream [open $::env(ECO_OUT) w]
foreach line [lsort -real -decreasing -index 0 $slews] { puts $stream [join $line \t] }
close $stream

if {[info exists ::env(ECO_LIMIT)] && $::env(ECO_LIMIT) ne ""} {
    set worst [lindex [lsort -real -decreasing -index 0 $slews] 0 0]
    puts [format "worst clock pin slew at TT: %.1f ps, target %s ps" $worst $::env(ECO_LIMIT)]
    if {$worst > $::env(ECO_LIMIT)} { fail "clock pin slew at TT over $::env(ECO_LIMIT) ps: $worst ps" }
}
