# One SDC of the views read alone (VIEW_SDC, VIEW_NETLIST, VIEW_CORNER, VIEW_MODE). In func, scan_en
# is held at 0. In shift it is free, and with the corner's parasitics (VIEW_SPEF) its paths to
# every scan flop's SE pin and every clock gate's test enable are timed for setup and hold, with
# their worst slack printed; a missing path or a negative slack fails.

set root [file normalize [file join [file dirname [info script]] ..]]
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {VIEW_SDC VIEW_NETLIST VIEW_CORNER VIEW_MODE FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set sdc $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "unknown corner $corner" }
if {![dict exists {func 0 shift 1} $mode]} { fail "unknown mode $mode" }
foreach file [list $sdc $::env(VIEW_NETLIST)] {
    if {![file readable $file]} { fail "$file is missing" }
}
unset -nocomplain ::env(SIGNOFF_MODE)

# nothing taken from the machine
set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*source\s|env\(|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        fail "$sdc line $number does not stand alone: $line"
    }
}

# netlist and libraries
source $root/flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $settings(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*] { read_liberty $file }
    }
}
foreach master [list $settings(bank_master) $settings(delay_master)] {
    read_lef $platform/lef/$master.lef
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design fec_rx

# Every message of read_sdc is kept, and a warning (a query that matches nothing, say) fails.
rename ::source ::view_source
proc ::source {args} { fail "$::sdc sources [lindex $args end]" }
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
rename ::source {}
rename ::view_source ::source
if {$status} { fail "$sdc: $message" }
if {[regexp {\[(WARNING|ERROR|CRITICAL) [^\]]*\][^\n]*} $log found]} { fail "$sdc: $found" }

# the constraints as the timer holds them
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written

set clocks [get_clocks -quiet clk]
if {![llength $clocks]} { fail "$sdc: no clock clk" }
if {![get_property $clocks is_propagated]} { fail "$sdc: clk is not propagated" }
if {$mode eq "func" && ![regexp "set_case_analysis 0 \[^\n\]*scan_en" $text]} { fail "$sdc: scan_en is not held at 0 in func" }

# Each port but clk needs a -max and a -min delay on clk. write_sdc gives one line for each
# port and bound, or one line for both where they are equal.
set delays {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{clk\}\] (.*)\[get_ports \{(.+)\}\]$} $line -> side options names]} continue
    set bounds {}
    foreach bound {max min} {
        if {[regexp -- "-$bound " $options]} { lappend bounds $bound }
    }
    if {![llength $bounds]} { set bounds {max min} }
    foreach name $names {
        foreach bound $bounds { dict set delays $name $side $bound 1 }
    }
}
set missing {}
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    foreach bound {max min} {
        if {![dict exists $delays $name $side $bound]} { lappend missing "$name $side -$bound" }
    }
    incr ports
}
if {[llength $missing]} { fail "$sdc: [llength $missing] port delays missing, first [lrange $missing 0 4]" }
if {$mode eq "func"} {
    puts "pass: $sdc reads alone in func at $corner, scan_en at 0, $ports ports with -max and -min delays on clk"
    exit 0
}

# shift: scan_en's paths with the corner's parasitics
if {![info exists ::env(VIEW_SPEF)]} { fail "VIEW_SPEF is not set" }
if {![file readable $::env(VIEW_SPEF)]} { fail "$::env(VIEW_SPEF) is missing" }
if {[catch {read_spef $::env(VIEW_SPEF)} message]} { fail "$::env(VIEW_SPEF): $message" }
set gates 0
set flops 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match SDF* $cell]} { incr flops }
    if {[string match ICG* $cell]} { incr gates }
}
set expected [expr {$flops + $gates}]
set figures {}
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $ends]
    if {$count == 0} { fail "$sdc: scan_en has no timed $check path in shift at $corner" }
    set worst ""
    foreach path $ends {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} { fail "$sdc: scan_en's $check path to [get_full_name [get_property $path endpoint]] has no slack" }
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path endpoint]]] }
    }
    if {$count != $expected} {
        fail "$sdc: scan_en reaches $count endpoints for $check in shift at $corner, not the $flops scan flops and $gates clock gates"
    }
    lappend figures $check [lindex $worst 0] [lindex $worst 1] $count
}
set negative 0
foreach {check slack endpoint count} $figures {
    puts [format "scan_en %s at %s: worst slack %.1f ps to %s, %d endpoints" $check $corner $slack $endpoint $count]
    if {$slack < 0} { set negative 1 }
}
if {$negative} { fail "$sdc: scan_en misses its timing in shift at $corner" }
puts "pass: $sdc reads alone in shift at $corner, scan_en free and timed to $expected endpoints ($flops scan flops,\
$gates clock gates), $ports ports with -max and -min delays on clk"
