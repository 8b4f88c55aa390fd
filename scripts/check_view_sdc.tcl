# One SDC of the views read alone (VIEW_SDC, VIEW_NETLIST, VIEW_CORNER, VIEW_MODE)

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
set value [dict get {func 0 shift 1} $mode]
if {![regexp "set_case_analysis $value \[^\n\]*scan_en" $text]} { fail "$sdc: scan_en is not held at $value in $mode" }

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
puts "pass: $sdc reads alone in $mode at $corner, scan_en at $value, $ports ports with -max and -min delays on clk"
