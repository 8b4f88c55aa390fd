# Tap cells: rows cut around the macros' halos, then taps and end caps on every row
source [file join [file dirname [info script]] setup.tcl]
load_stage macros

set tap TAPCELL_ASAP7_75t_[lindex $settings(vt) 0]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# no row may enter a macro's halo or the keep-out
set block [ord::get_db_block]
set halo [expr {round($settings(macro_halo) * [$block getDbUnitsPerMicron])}]
lassign [keepout_box $block] keepout_x keepout_y
set macros [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ?*]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} { fail "row [$row getName] enters the keep-out" }
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}

save_stage tapcell
