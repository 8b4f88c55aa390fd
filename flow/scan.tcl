# Scan flops: every flop becomes its SDFH twin, with SE on scan_en; SI is stitched after placement.
# ASAP7 has no scan_replace, and SDFH has only QN like the DFFHQN that synthesis mapped to, so
# the functional path keeps its polarity and only the shift path inverts at every stage.
source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            fail "register [$inst getName] ($master) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

save_stage scan
