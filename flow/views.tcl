# Hand-off views of the final database for VIEW_CORNER (slow, typical or fast). Each corner has a
# session of its own, because with several corners loaded every model takes the slow clock-to-output.
source [file join [file dirname [info script]] setup.tcl]
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
set route_build [file normalize [expr {[info exists ::env(ROUTE_BUILD)] ? $::env(ROUTE_BUILD) : "$flow_root/build/route"}]]
set views [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$route_build/views"}]]
file mkdir $views
set database $route_build/6_final.odb

set corner $::env(VIEW_CORNER)
set suffixes {slow SS typical TT fast FF}
if {![dict exists $suffixes $corner]} { fail "unknown corner $corner" }
set suffix [dict get $suffixes $corner]

# path from the checkout, for the headers of generated files
proc shown {path} {
    set path [file normalize $path]
    set build [file dirname [file normalize $::flow_root/build/x]]
    foreach {prefix replacement} [list $build/ build/ $::flow_root/ ""] {
        if {[string first $prefix $path] == 0} { return $replacement[string range $path [string length $prefix] end] }
    }
    return $path
}

# Put a header line in front of a file that a tool has written.
proc prepend {file line} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set stream [open $file w]
    puts -nonewline $stream "$line\n$text"
    close $stream
}

read_db $database
foreach vt $settings(vt) {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*] { read_liberty $file }
    }
}
foreach master [list $settings(bank_master) $settings(delay_master)] {
    read_liberty $platform/lib/NLDM/$master.lib
}
set block [ord::get_db_block]

# once, with the slow corner
if {$corner eq "slow"} {
    # The header names no build folder, so that the abstracts of release 1.0 and of its ECO can be
    # compared word for word. MANIFEST.txt names the database.
    write_abstract_lef -bloat_occupied_layers $views/fec_rx.lef

    # The footprint is the die less the keep-out, where the chip top places the lane monitor: an
    # L-shaped OVERLAP outline, and on each layer of the tool's obstructions an L-shaped one over
    # settings(abstract_box) less the keep-out. A shape outside the box stops the views.
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    proc lef_um {value} { return [regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {}] }
    lassign [keepout_box $block] kx0 ky0 kx1 ky1
    set kx0 [expr {$kx0 - [$die xMin]}]
    set ky0 [expr {$ky0 - [$die yMin]}]
    set kx1 [expr {$kx1 - [$die xMin]}]
    set ky1 [expr {$ky1 - [$die yMin]}]
    lassign [lmap value $settings(abstract_box) {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
    if {$kx1 != [$die dx] || $ky1 != [$die dy] || $bx1 != $kx1 || $by1 != $ky1 || $bx0 >= $kx0 || $by0 >= $ky0} {
        fail "the keep-out ([lef_um $kx0] [lef_um $ky0] [lef_um $kx1] [lef_um $ky1]) is not the north-east corner of\
            the die and of the box $settings(abstract_box)"
    }
    set overlap "     POLYGON  0 0 [lef_um [$die dx]] 0 [lef_um [$die dx]] [lef_um $ky0] [lef_um $kx0] [lef_um $ky0]\
        [lef_um $kx0] [lef_um [$die dy]] 0 [lef_um [$die dy]] ;"
    set obstruction [list "     RECT  [lef_um $bx0] [lef_um $by0] [lef_um $bx1] [lef_um $ky0] ;" \
        "     RECT  [lef_um $bx0] [lef_um $ky0] [lef_um $kx0] [lef_um $by1] ;"]
    set stream [open $views/fec_rx.lef]
    set lines [split [read $stream] \n]
    close $stream
    set section 0
    set layers {}
    set out {}
    foreach line $lines {
        if {$line eq "  OBS"} {
            set section 1
            lappend out $line "    LAYER OVERLAP ;" $overlap
            continue
        }
        if {$section && $line eq "  END"} { set section 0 }
        if {!$section} {
            lappend out $line
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;$} $line -> layer]} {
            if {$layer in $layers} { fail "the abstract names layer $layer twice" }
            lappend layers $layer
            lappend out $line {*}$obstruction
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
            lassign [lmap value $settings(abstract_box) {expr {double($value)}}] box_x0 box_y0 box_x1 box_y1
            if {$x0 < $box_x0 - 1e-6 || $y0 < $box_y0 - 1e-6 || $x1 > $box_x1 + 1e-6 || $y1 > $box_y1 + 1e-6} {
                fail "abstract obstruction $x0 $y0 $x1 $y1 lies outside the box $settings(abstract_box)"
            }
        } else {
            fail "no rule for the abstract's line '$line'"
        }
    }
    if {![llength $layers]} { fail "the abstract has no obstruction" }
    set stream [open $views/fec_rx.lef w]
    puts -nonewline $stream [join $out \n]
    close $stream
    prepend $views/fec_rx.lef "# Generated by make views (flow/views.tcl) from the final database of fec_rx"

    # netlist without filler, tap and decap cells: every master with supply pins only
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
    write_verilog -remove_cells $physical $views/fec_rx.v
    prepend $views/fec_rx.v "// Generated by flow/views.tcl from [shown $database]"

    # slice sites, in the block's own coordinates
    set sites_file [expr {[info exists ::env(SLICE_SITES)] ? $::env(SLICE_SITES) : "$flow_build/slice_sites.tsv"}]
    set stream [open $sites_file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set stream [open $views/fec_rx_slices.tsv w]
    puts $stream "# Generated by flow/views.tcl from [shown $sites_file]"
    puts $stream [format "# instance, x and y of the lower-left corner in um, orientation, in fec_rx (%.3f x %.3f um)" \
        [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}] \
        [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]]
    foreach line $lines {
        if {![string match #* $line]} { puts $stream $line }
    }
    close $stream
}

# parasitics from the platform's extraction rules, read back for the timing below
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fec_rx_$corner.spef
read_spef $views/fec_rx_$corner.spef

# Timing model from the functional constraints with the tree built. The SDC's driving cells are
# held back while it is read, because write_timing_model would count the clock port's one into
# every arc and set_drive 0 does not remove it.
set ::clock_tree_built 1
set driving_cells {}
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} { lappend ::driving_cells $args }
read_constraints $flow_root/$flow_sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name fec_rx_$corner $views/fec_rx_$corner.lib
prepend $views/fec_rx_$corner.lib "/* Generated by flow/views.tcl from [shown $database] */"

# Reference register of the port delays, with the driving cells back and scan_en held low as in the
# func branch. Sign-off times a port delay from the register that at_mean_arrival picks, at its
# late arrival for -max and its early arrival for -min, so both are written out as numbers.
# The shift mode, where scan_en is free, takes the same register and times, since every clock gate
# passes the clock in shift too.
foreach call $driving_cells { set_driving_cell {*}$call }
set stream [open $flow_root/$flow_sdc]
set text [read $stream]
close $stream
if {![regexp {\nif \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n(.*?)\n\}\n} $text -> held]} {
    fail "$flow_sdc: no SIGNOFF_MODE branch"
}
eval $held
set reference [lindex [at_mean_arrival clk] end]
set late [format %.1f [get_property $reference arrival_max_rise]]
set early [format %.1f [get_property $reference arrival_min_rise]]
set reference [get_full_name $reference]
puts "mean clock arrival at $corner: [format %.1f [mean_clock_arrival clk]] ps, $reference late $late ps, early $early ps"

# Standalone SDC per mode. The sign-off helper is taken out, the lines of a SIGNOFF_MODE branch
# (scan_en's case value in func) are kept, and the clock is propagated as the helper does once the
# tree is built.
foreach mode {func shift} {
    set source [dict get [list func $flow_root/$flow_sdc shift $flow_root/constraints/fec_rx_shift.sdc] $mode]
    set stream [open $source]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set out [open $views/fec_rx_${mode}_$corner.sdc w]
    puts $out "# Generated by flow/views.tcl from [shown $source] and [shown $database]"
    puts $out "# Port delays count from the clock at $reference, the register nearest the mean arrival at $suffix."
    puts $out "# They take its late arrival ($late ps) for -max and its early arrival ($early ps) for -min, so each corner has its own file."
    set comments {}
    set branch 0
    foreach line $lines {
        if {$branch} {
            if {$line eq "\}"} { set branch 0 } else { puts $out [string trimleft $line] }
            continue
        }
        if {[string match #* $line]} {
            lappend comments $line
            continue
        }
        if {[regexp {^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$} $line]} {
            puts $out "# scan_en held for the $mode mode"
            set comments {}
            set branch 1
            continue
        }
        foreach comment $comments { puts $out $comment }
        set comments {}
        if {[regexp {^source \S+/sdc\.tcl$} $line]} continue
        if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} continue
        if {[regexp {^(set_(input|output)_delay) \{\*\}\$outside -(max|min) (\S+) (.*)$} $line -> command side bound value ports]} {
            set sign [expr {$side eq "input" ? "+" : "-"}]
            set arrival [expr {$bound eq "max" ? $late : $early}]
            puts $out "$command -clock $clock -$bound \[expr {$value $sign $arrival}\] $ports"
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|::env|\$outside|^source } $line]} {
            fail "[shown $source]: no rule for '$line'"
        }
        puts $out $line
        if {[regexp {^create_clock -name (\S+) } $line -> name]} { puts $out "set_propagated_clock \[get_clocks $name\]" }
    }
    foreach comment $comments { puts $out $comment }
    close $out
}
puts "views for $corner in $views"
