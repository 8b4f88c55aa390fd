# fec_rx_1000b settings over flow/settings.tcl and flow/fec_rx_1000.tcl: the speed grade with spares

# A staggered grid of 19 um reaches every open point within 11 um. With the clusters that the strips
# beside the macros and slice columns need, run 012 placed 77 clusters, 1.5% of the cell area.
set settings(spare_pitch) 19

# Its back end runs beside the speed grade's, which routes on 8 threads.
set settings(route_threads) 7
