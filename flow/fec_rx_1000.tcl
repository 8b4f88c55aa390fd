# fec_rx_1000 settings over flow/settings.tcl: the speed grade keeps every floorplan setting

# run
set settings(threads) 7
set settings(route_threads) 8

# SLVT planned for repair, as a share of the cells (the limit is 25%)
set settings(slvt_budget) 0.15

# port registers within this distance of the mean clock arrival at the tree stage (ps; the limit is
# 50, and release 1.0 ended at 45.4)
set settings(port_skew_margin) 45
