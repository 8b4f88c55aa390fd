# Clock tree: one tree from clk through the clock gates, register files hung on its leaves, then
# two-corner repair against the port budgets of the built tree
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set placed_db $flow_root/build/flow/placed.odb
if {[info exists ::env(PLACED_DB)]} { set placed_db $::env(PLACED_DB) }
load_corners $placed_db
read_flow_constraints
check_constraints

set block [ord::get_db_block]

# Every port that switches needs a buffer of its own: rst_n, rx_valid and rx_ctrl met logic
# directly. The buffers are legalized with the tree.
buffer_ports -inputs -outputs -buffer_cell $settings(port_buffer)

# The tree builder would put the register files on a macro tree of their own, clocked well apart
# from their registers. Their clock pins are taken off before the tree and hung on the register
# tree of their own gate after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set gate ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
        lappend pins $iterm
    }
    if {![llength $pins]} continue
    if {$gate eq ""} { fail "the clock pins of [$inst getName] have no driver" }
    foreach iterm $pins { $iterm disconnect }
    lappend macro_clocks [list $inst $pins $gate]
}
puts "took the clock pins of [llength $macro_clocks] register files off the tree"
if {![llength $macro_clocks]} { fail "no register-file clock pins found" }

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
    -sink_clustering_enable -repair_clock_nets {*}$settings(cts_options)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Leaf buffers under a gate: tree buffers that drive a load other than another tree buffer.
proc leaf_buffers {gate} {
    set leaves {}
    set queue [list [output_net $gate]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [output_net $inst]
            if {$out eq "NULL"} continue
            lappend queue $out
            foreach load [$out getITerms] {
                if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

# Each register file gets a buffer of its own near the nearest leaf buffer of its gate's subtree.
# Its two clock pins (50 fF together) would slow a leaf that they joined directly, and a buffer
# fed from the leaf's own input still clocked it 37 ps after its registers, so the buffer is fed
# from one level further up.
set dbu [$block getDbUnitsPerMicron]
foreach triple $macro_clocks {
    lassign $triple inst pins gate
    lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
    set best ""
    foreach leaf [leaf_buffers $gate] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no leaf buffer under [$gate getName] for [$inst getName]" }
    set feed [input_net $best]
    set parent [net_driver $feed]
    if {$parent ne "NULL" && [string match BUF* [[$parent getMaster] getName]]} { set feed [input_net $parent] }
    foreach iterm $pins { $iterm connect $feed }
    set box [$inst getBBox]
    set side [expr {$x >= ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {($x + $side * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
    set loads [lmap iterm $pins {string cat [$inst getName] / [[$iterm getMTerm] getName]}]
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
    insert_buffer -buffer_cell $settings(cts_macro_buffer) -net [$feed getName] -load_pins $loads \
        -location $location -buffer_name $name -net_name ${name}_net
    puts [format "%s: own clock buffer near %s, fed from %s, %.1f um away" [$inst getName] [$best getName] \
        [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# tree legalized, then the port budgets follow the tree
detailed_placement
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
puts "mean clock arrival: [format %.1f [mean_clock_arrival clk slow]] ps slow, [format %.1f [mean_clock_arrival clk fast]] ps fast"
report_corners tree

# repair at both corners: setup at SS, hold at FF with margin
set_max_fanout $settings(max_fanout) [current_design]
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_timing -setup -setup_margin $settings(route_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners repaired
report_design_area
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_constraints
global_connect
save_stage cts
