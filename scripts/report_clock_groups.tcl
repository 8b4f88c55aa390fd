# Clock latency of the final database by sink group, at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl
source $root/flow/corners.tcl

# The flow's own thread counts come with its scripts, so ours is set after them.
set_thread_count 4

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$root/build/route/6_final.odb"}]
set spef [file rootname $database].spef
if {[info exists ::env(CLOCK_SPEF)]} { set spef $::env(CLOCK_SPEF) }
foreach file [list $database $spef] {
    if {![file readable $file]} { fail "$file is missing" }
}
set suffixes [dict merge $settings(corners) {typical TT}]
if {![info exists ::env(CORNER)] || ![dict exists $suffixes $::env(CORNER)]} {
    fail "set CORNER to one of [dict keys $suffixes]"
}
set corner $::env(CORNER)

# one corner with extracted parasitics and functional constraints
if {[catch {read_db $database} message]} { fail "$database: $message" }
define_corners $corner
foreach file [corner_liberty [dict get $suffixes $corner]] { read_liberty -corner $corner $file }
if {[catch {read_spef -corner $corner $spef} message]} { fail "$spef: $message" }
read_tree_constraints
puts "database $database"
puts "parasitics $spef"
puts "corner $corner ([dict get $suffixes $corner]), functional constraints, propagated clock"

set block [ord::get_db_block]
proc shown {name} { string map {\\ {}} $name }

# Sinks of clk, grouped by the nearest clock gate above them. Registers without a gate form the
# free-running group, and each register file is a group of its own.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} { fail "no net clk in $database" }
set sinks {}
set gates {}
set macro_gates {}
set queue [list $clock_net free-running]
while {[llength $queue]} {
    set queue [lassign $queue net group]
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[shown [$inst getName]]/[$mterm getName]"
        if {[$master isBlock]} {
            if {[$mterm getSigType] ne "CLOCK"} { fail "clk reaches $name, no clock pin" }
            dict lappend sinks "[shown [$inst getName]] (regfile)" $name
            dict set macro_gates "[shown [$inst getName]] (regfile)" $group
        } elseif {[string match ICG* [$master getName]]} {
            if {[$mterm getName] ne "CLK"} { fail "clk reaches $name, no clock input of the gate" }
            dict set gates [shown [$inst getName]] $group
            lappend queue [[$inst findITerm GCLK] getNet] [shown [$inst getName]]
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT"} { lappend queue [$output getNet] $group }
            }
        } elseif {[$master isSequential] && [$mterm getSigType] eq "CLOCK"} {
            dict lappend sinks $group $name
        } else {
            fail "clk reaches $name, neither a buffer, a clock gate nor a clock pin"
        }
    }
}
if {![dict size $sinks]} { fail "clk reaches no sink in $database" }

# every register and register file is reached
set registers 0
set macro_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { incr macro_pins }
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
    }
}
set reached_macro_pins 0
dict for {group pins} $sinks {
    if {[string match *(regfile) $group]} { incr reached_macro_pins [llength $pins] }
}
set reached_registers [expr {[llength [concat {*}[dict values $sinks]]] - $reached_macro_pins}]
if {$reached_registers != $registers || $reached_macro_pins != $macro_pins} {
    fail "clk reaches $reached_registers of $registers registers and $reached_macro_pins of $macro_pins register-file clock pins"
}
puts "clk reaches $registers registers through [dict size $gates] clock gates, and $macro_pins register-file clock pins"
dict for {gate parent} $gates {
    if {$parent ne "free-running"} { puts "note: clock gate $gate sits below $parent" }
}

# Early and late arrival of the rising clock edge at each sink, as launch and capture paths see it.
sta::find_timing
proc arrival {pin side} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { fail "no $side arrival at $pin" }
    if {![regexp { clk \^ \(clock prop\)} [$path tag]]} { fail "$pin: $side arrival is no propagated rise of clk ([$path tag])" }
    return [sta::time_sta_ui [$path arrival]]
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { fail "the time unit is not ps" }

proc stats {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

set rows {}
set all {}
set earliest {}
dict for {group pins} $sinks {
    set early [lmap pin $pins {arrival $pin min}]
    set late [lmap pin $pins {arrival $pin max}]
    foreach pin $pins time $early late_time $late { lappend all [list $pin $group $time $late_time] }
    lappend rows [list $group [llength $pins] {*}[stats $early] {*}[stats $late]]
    set first [lindex [lsort -real -indices $early] 0]
    dict set earliest $group [list [lindex $pins $first] [lindex $early $first]]
}

set format "%-52s %5s %7s %7s %7s %7s %7s %7s"
set numbers "%-52s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f"
puts ""
puts "rising clock edge at the sinks (ps), early and late as hold and setup see them"
puts [format $format "" "" early "" "" late "" ""]
puts [format $format group sinks min mean max min mean max]
set means [lsort -real -index 3 $rows]
foreach row $means {
    puts [format $numbers {*}$row]
}
puts [format $numbers "all sinks" [llength $all] {*}[stats [lmap sink $all {lindex $sink 2}]] \
    {*}[stats [lmap sink $all {lindex $sink 3}]]]
puts ""
lassign [lindex [lsort -real -index 2 $all] 0] pin group time
puts [format "earliest sink %s (%s), %.1f ps early" $pin $group $time]
lassign [lindex [lsort -real -index 3 $all] end] pin group time late
puts [format "latest sink %s (%s), %.1f ps late" $pin $group $late]
puts [format "group means (early) from %.1f ps (%s) to %.1f ps (%s), %.1f ps apart" \
    [lindex $means 0 3] [lindex $means 0 0] [lindex $means end 3] [lindex $means end 0] \
    [expr {[lindex $means end 3] - [lindex $means 0 3]}]]
set hung {}
dict for {macro gate} $macro_gates { dict incr hung $gate }
dict for {gate count} $hung { puts "$count register files hang on the subtree of $gate" }

# The earliest sink of the earliest gated group is timed again with report_checks, whose launch
# clock must reach that pin at the same early arrival.
foreach row $means {
    set probe_group [lindex $row 0]
    if {$probe_group ne "free-running" && ![string match *(regfile) $probe_group]} break
}
lassign [dict get $earliest $probe_group] probe_pin probe_time
puts ""
puts "check: $probe_group, sink $probe_pin, early arrival [format %.1f $probe_time] ps"
sta::redirect_string_begin
report_checks -path_delay min -from [sta::get_port_pin_error pin $probe_pin] -format full_clock_expanded -digits 2
set report [sta::redirect_string_end]
puts $report
set reported ""
foreach line [split $report \n] {
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+\^\s+(\S+)\s} $line -> delay time pin] && $pin eq $probe_pin} {
        set reported $time
        break
    }
}
if {$reported eq ""} { fail "report_checks shows no arrival at $probe_pin" }
if {abs($reported - $probe_time) > 0.01} {
    fail [format "report_checks has %.2f ps at %s, the arrival query %.2f ps" $reported $probe_pin $probe_time]
}
puts [format "report_checks launches from %s at %.2f ps, as the arrival query has it" $probe_pin $reported]
