# Bad database for the scan shift check: the scan inputs of chain 3 stage 100 and chain 9 stage 140 swapped (must fail)
#   SCAN_DB=build/flow/placed.odb BAD_DB=build/checks/scan_links_swapped.odb openroad -no_init -exit tests/cases/scan_links_swapped.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set chain_file build/flow/scan_chains.tsv
if {[info exists ::env(SCAN_CHAINS)]} { set chain_file $::env(SCAN_CHAINS) }
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position name
    if {"$chain $position" in {{3 100} {9 140}}} { lappend swapped [[$block findInst $name] findITerm SI] }
}
close $stream

lassign $swapped first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(BAD_DB)
