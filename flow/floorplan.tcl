# Floorplan: outline (fixed, or from the synthesized area), rows, tracks and the north-east keep-out
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $flow_build/synth.v
link_design fec_rx
read_constraints $flow_root/$flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# cell and macro area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed [expr {($cell_area + $macro_area) / $settings(utilization)}]
puts [format "cell area %.1f um2, macro area %.1f um2, core outside the keep-out %.1f um2" \
    $cell_area $macro_area $needed]
odb::dbDoubleProperty_create $block fec_start_area [expr {$cell_area + $macro_area}]

# outline: width = aspect x height, and the core outside the keep-out holds the needed area
set margin $settings(core_margin)
proc free_core {height} {
    global settings margin
    set width [expr {$settings(aspect) * $height}]
    set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    set keepout [expr {($settings(keepout_width) * $width - $margin) * ($settings(keepout_height) * $height - $margin)}]
    return [expr {$core - $keepout}]
}
if {[llength $settings(die)] == 2} {
    lassign $settings(die) die_width die_height
} else {
    set low 1.0
    set high 1000.0
    while {$high - $low > 0.001} {
        set middle [expr {($low + $high) / 2}]
        if {[free_core $middle] < $needed} { set low $middle } else { set high $middle }
    }
    set core_width [expr {ceil(($settings(aspect) * $high - 2 * $margin) / $site_width) * $site_width}]
    set core_height [expr {ceil(($high - 2 * $margin) / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# routing layers: signals on M1 to M7, M8 and M9 carry supply only
set_routing_layers -signal M2-[lindex $settings(signal_layers) 1] -clock [join $settings(clock_layers) -]
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer [lindex $settings(signal_layers) 1]] getRoutingLevel]

# Keep-out for the lane monitor: no rows, a hard placement blockage and obstructions on every
# metal, so that neither signal routing (M1 to M7) nor the power grid (up to M9) enters it.
set keepout [keepout_box $block]
lassign $keepout keepout_x keepout_y
puts [format "keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {expr {$value / double($dbu)}}]]

# The row just below the keep-out is cut too: its upper rail lies on the keep-out's edge, half inside.
set row_pitch [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $keepout_y - $row_pitch || [$box xMax] <= $keepout_x} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set sites [expr {($keepout_x - [lindex $origin 0]) / [$row getSpacing]}]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block {*}$keepout
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$keepout
}

# one tie cell a load, placed beside it later
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set lib_cell [get_lib_cells */[lindex [split $tie /] 0]]
    repair_tie_fanout [get_name [get_property $lib_cell library]]/$tie
}

save_stage floorplan
