# Hold buffers of a routed database, counted by the kind of path they delay

proc fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$root/build/route/6_final.odb"}]
if {![file readable $database]} { fail "$database is missing" }
if {[catch {read_db $database} message]} { fail "$database: $message" }
set block [ord::get_db_block]
puts "database $database"

proc shown {name} { string map {\\ {}} $name }

proc is_hold {inst} { regexp {^(eco_)?hold\d+$} [$inst getName] }

# Buffers and inverters of any origin are looked through, so a hold chain that feeds a fanout
# buffer is judged by the pins behind that buffer.
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    return $found
}

proc output_net {inst} {
    set outputs [signal_iterms $inst OUTPUT]
    if {[llength $outputs] != 1} { return NULL }
    return [[lindex $outputs 0] getNet]
}

proc input_net {inst} {
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} { return NULL }
    return [[lindex $inputs 0] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return NULL
}

proc has_port {net direction} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $direction} { return 1 }
    }
    return 0
}

# source of a repaired net, back through buffers and inverters
proc net_source {net} {
    while 1 {
        if {[has_port $net INPUT]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list none [$net getName]] }
        if {![is_repeater $driver] || [input_net $driver] eq "NULL"} { return [list cell $driver] }
        set net [input_net $driver]
    }
}

# class of one end pin
proc end_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return regfile }
    if {[$master isSequential] && $pin eq "SI" && [string match SDF* [$master getName]]} { return scan }
    if {[string match ICG* [$master getName]]} { return functional:gate_$pin }
    if {[$master isSequential]} { return functional:register_$pin }
    return functional:logic
}

# Pins that the loads of a net end on, through buffers and inverters. Hold buffers joined
# directly to the chain belong to it, and those behind another buffer start a chain of their own.
proc chain_ends {nets chain_var} {
    upvar $chain_var chain
    set ends {}
    set queue [concat {*}[lmap net $nets {list $net 1}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net direct]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[has_port $net OUTPUT]} {
            foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_hold $inst] && $direct} {
                lappend chain $inst
                lappend queue [output_net $inst] 1
            } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
                lappend queue [output_net $inst] 0
            } else {
                lappend ends [list [end_class $iterm] $iterm]
            }
        }
    }
    return $ends
}

# clock leaf and clock gate of a register
proc clock_position {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
    }
    if {![info exists net] || $net eq "NULL"} { fail "[shown [$inst getName]] has no clock net" }
    set leaf [net_driver $net]
    if {$leaf eq "NULL"} { return [list [$net getName] clk] }
    set driver $leaf
    while {[is_repeater $driver]} {
        set driver [net_driver [input_net $driver]]
        if {$driver eq "NULL"} { return [list [$leaf getName] clk] }
    }
    return [list [$leaf getName] [shown [$driver getName]]]
}

# hold buffers and the nets they were put on
set holds {}
set repaired {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lappend holds $inst
    set net [input_net $inst]
    if {$net eq "NULL" || [output_net $inst] eq "NULL"} { fail "hold buffer [$inst getName] is not connected" }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_hold $driver]} { dict set repaired [$net getName] $net }
}
if {![llength $holds]} { fail "no hold<N> instances in $database" }
if {![dict size $repaired]} { fail "no net in $database drives a hold chain" }

# chains by class
set order {port regfile scan functional}
foreach class $order {
    set buffers($class) 0
    set chains($class) 0
}
set mixed 0
set mixes {}
set port_buffers {}
set counted 0
set longest {0 {}}
set end_kinds {}
set by_block {}
set hops {same_leaf 0 same_gate 0 other_gate 0 not_flop 0}
set hop_examples {}
dict for {name net} $repaired {
    set chain {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_hold [$iterm getInst]]} { lappend chain [$iterm getInst] }
    }
    set root_ends [chain_ends [lmap inst $chain {output_net $inst}] chain]
    if {![llength $root_ends]} { fail "the hold chain on [shown $name] ends on no pin" }
    lassign [net_source $net] source_kind source

    set classes {}
    foreach end $root_ends {
        set kind [lindex [split [lindex $end 0] :] 0]
        if {$kind ni $classes} { lappend classes $kind }
    }
    foreach class $order {
        if {$class in $classes || ($class eq "port" && $source_kind eq "port")} break
    }
    if {[llength $classes] > 1} {
        incr mixed
        set mix {}
        foreach kind $order {
            if {$kind in $classes} { lappend mix $kind }
        }
        dict incr mixes [join $mix +]
    }
    if {$class eq "port"} {
        set ports {}
        if {$source_kind eq "port"} { lappend ports "from [regsub {\[\d+\]$} $source {}]" }
        foreach end $root_ends {
            if {[lindex $end 0] eq "port"} { lappend ports "to [regsub {\[\d+\]$} [lindex $end 1] {}]" }
        }
        foreach port [lsort -unique $ports] { dict incr port_buffers $port [llength $chain] }
    }
    incr buffers($class) [llength $chain]
    incr chains($class)
    incr counted [llength $chain]
    if {[llength $chain] > [lindex $longest 0]} { set longest [list [llength $chain] $name] }

    if {$class eq "functional"} {
        foreach end $root_ends { dict incr end_kinds [lindex [split [lindex $end 0] :] 1] }
    }

    # Synthesized logic has lost its hierarchy, so a chain is placed by the first named register
    # or macro among its ends, else by its source.
    set top "(unnamed logic)"
    set names {}
    foreach end $root_ends {
        if {[lindex $end 0] ne "port"} { lappend names [shown [[[lindex $end 1] getInst] getName]] }
    }
    if {$source_kind eq "cell"} { lappend names [shown [$source getName]] }
    foreach candidate $names {
        if {[string first . $candidate] > 0} {
            set top [lindex [split $candidate .] 0]
            break
        }
    }
    if {$class eq "port"} { set top "(port)" }
    dict incr by_block $top [llength $chain]

    # Scan hops are compared by the clock leaf and gate of the launching and capturing flops.
    if {$class eq "scan" && [llength $classes] == 1} {
        if {$source_kind ne "cell" || ![[$source getMaster] isSequential]} {
            dict incr hops not_flop
            continue
        }
        set launch [clock_position $source]
        foreach end $root_ends {
            set capture [clock_position [[lindex $end 1] getInst]]
            if {[lindex $launch 0] eq [lindex $capture 0]} {
                dict incr hops same_leaf
            } elseif {[lindex $launch 1] eq [lindex $capture 1]} {
                dict incr hops same_gate
            } else {
                dict incr hops other_gate
                if {[llength $hop_examples] < 3} {
                    lappend hop_examples "[shown [$source getName]] ([lindex $launch 1]) -> [shown [[[lindex $end 1] getInst] getName]] ([lindex $capture 1]), chain of [llength $chain]"
                }
            }
        }
    }
}
if {$counted != [llength $holds]} { fail "[llength $holds] hold buffers, but $counted found in chains" }

# tables
puts ""
puts [format "%-22s %8s %8s" class buffers chains]
set labels {port "port" regfile "register-file input" scan "scan hop" functional "functional"}
set total_chains 0
foreach class $order {
    puts [format "%-22s %8d %8d" [dict get $labels $class] $buffers($class) $chains($class)]
    incr total_chains $chains($class)
}
puts [format "%-22s %8d %8d" total [llength $holds] $total_chains]
puts "of which put in by the ECO stage on extracted parasitics (eco_hold<N>): [llength [lsearch -all -glob [lmap inst $holds {$inst getName}] eco_hold*]]"
puts "chains whose end pins are of more than one class: $mixed (counted once, under the first class above)"
dict for {mix count} [lsort -stride 2 -index 1 -integer -decreasing $mixes] {
    puts [format "  %-30s %8d" $mix $count]
}
puts "longest chain: [lindex $longest 0] buffers, on net [shown [lindex $longest 1]]"

puts ""
puts "hold buffers of the port chains by port (a chain between two ports counts under both)"
dict for {port count} [lsort -stride 2 -index 1 -integer -decreasing $port_buffers] {
    puts [format "  %-30s %8d" $port $count]
}

puts ""
puts "end pins of the functional chains"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $end_kinds] {
    puts [format "  %-22s %8d" $kind $count]
}

puts ""
puts "hold buffers by block (of the first named register or macro at the ends, else of the source)"
dict for {top count} [lsort -stride 2 -index 1 -integer -decreasing $by_block] {
    puts [format "  %-30s %8d" $top $count]
}

# every scan hop of the design, for comparison
set all_hops {same_leaf 0 same_gate 0 other_gate 0 not_flop 0}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    lassign [net_source [$iterm getNet]] source_kind source
    if {$source_kind ne "cell" || ![[$source getMaster] isSequential]} {
        dict incr all_hops not_flop
        continue
    }
    set launch [clock_position $source]
    set capture [clock_position $inst]
    if {[lindex $launch 0] eq [lindex $capture 0]} {
        dict incr all_hops same_leaf
    } elseif {[lindex $launch 1] eq [lindex $capture 1]} {
        dict incr all_hops same_gate
    } else {
        dict incr all_hops other_gate
    }
}
if {![tcl::mathop::+ {*}[dict values $all_hops]]} { fail "no scan flop in $database has a net on SI" }

puts ""
puts "scan hops by the clocks of launch and capture (capture pins)"
puts [format "  %-30s %8s %8s" "" all "held"]
foreach {key label} {same_leaf "same leaf buffer" same_gate "other leaf, same gate or none" other_gate "other gate"
        not_flop "not launched by a flop"} {
    puts [format "  %-30s %8d %8d" $label [dict get $all_hops $key] [dict get $hops $key]]
}
foreach example $hop_examples { puts "  e.g. $example" }

# other inserted cells, by name with the digits taken out
set origins {
    inputN buffer_ports outputN buffer_ports fanoutN repair_design load_slewN repair_design wireN repair_design
    splitN repair_timing rebufferN repair_timing cloneN repair_timing gate_cloneN repair_timing
    placeN "timing-driven global placement" clkbuf_* clock_tree_synthesis delaybuf_* clock_tree_synthesis
    eco_clock_N "ECO stage" *_macro_clock* "register-file clock buffer"
}
set families {}
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} ||
        [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    set name [$inst getName]
    if {[is_hold $inst] || [regexp {[.$\\]} $name] || [regexp {^_\d+_$} $name]} continue
    regsub -all {\d+} $name N family
    dict lappend families $family [$master getName]
}
if {!$cells} { fail "no cells in $database" }

puts ""
puts "other inserted cells"
puts [format "  %-48s %6s  %-32s %s" naming cells origin masters]
foreach family [lsort [dict keys $families]] {
    set origin "unknown"
    foreach {pattern label} $origins {
        if {[string match $pattern $family]} {
            set origin $label
            break
        }
    }
    set masters [lsort -unique [dict get $families $family]]
    puts [format "  %-48s %6d  %-32s %s" $family [llength [dict get $families $family]] $origin $masters]
}

puts ""
puts [format "cells without filler, tap and decap: %d (and %d register-file macros)" $cells $macros]
