# fec_rx_1000 settings over flow/settings.tcl: the speed grade keeps every floorplan setting

# run
set settings(threads) 7
set settings(route_threads) 8

# Wider M8 straps for the block's 1.0% share of static drop: at 1000 MHz release 1.1's grid read
# 1.04% on VSS, and with 1.7 um straps (spacing 1.0, the rule for straps this wide) 0.84%.
set settings(pdn_m8_width) 1.7

# SLVT planned for repair, as a share of the cells (the limit is 25%)
set settings(slvt_budget) 0.15

# Port registers at the tree stage: those earlier than the mean arrival by more than the first
# figure (ps) get clock buffers of their own, up to the last figure's rounds, and the stage stops
# if any lies further from the mean than the working margin (the limit is 50 ps).
set settings(port_clock_delay) {30 BUFx2_ASAP7_75t_L 3}
set settings(port_skew_margin) 45

# Wiring stays inside settings(abstract_box), the release 1.0 abstract: without the fence, run 010
# routed an M5 wire down to 0.517 um and its abstract differed from release 1.0's.
set settings(abstract_fence) 1
