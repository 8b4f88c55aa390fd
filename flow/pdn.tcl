# Power grid: M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that is the block's supply
# pin; macro grids join the register files' M4 supply pins. M6 and M8 both run east to west, so M7
# straps join them. The keep-out's obstructions stop every layer of the grid at its edge.
#
# Runs 004 and 005 dropped 3.5% (VDD) and 3.7% (VSS) at the register files: a file's current left
# its M5 straps on three M6 straps, ran along M6 to an M7 strap up to 21.6 um away, and reached M9
# through one or two M8 straps. Trials on run 005's routed database with the grid replaced (run 006)
# put the drop at 0.86% with M7 every 10.8 um, M8 every 5.4 um, and M5, M6 and M7 straps of the
# register files' own grid over each file.
source [file join [file dirname [info script]] setup.tcl]
load_stage tapcell

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $settings(pdn_m8_width) -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the cut spacing rules, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
define_pdn_grid -name macros -macro -cells [list $settings(bank_master) $settings(delay_master)] \
    -voltage_domains CORE -halo [lrepeat 4 $settings(macro_halo)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.4 -pitch 1.92 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# every supply pin on its net, and each net one connected grid with block pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# cells are not placed yet, so only the grid and the macros are checked here
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $flow_build/log/grid_$net.rpt} message]} {
        fail "$net grid: $message"
    }
}

save_stage pdn
