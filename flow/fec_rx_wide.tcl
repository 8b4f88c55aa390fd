# fec_rx_wide settings over flow/settings.tcl: fec_rx on an outline 2 wide to 1 high, for a chip
# whose lane pitch leaves about 96 um of height

# run: its back end runs beside other levels' at 8 threads
set settings(threads) 8
set settings(route_threads) 8

# Outline: 348 rows inside the 1.08 um margin, 18,488.5 um2 against fec_rx's 18,490 (the locked goal
# is 18,491). The keep-out holds the same monitor as fec_rx's and keeps its size.
set settings(die) {192.348 96.120}
set settings(aspect) 2.0
set settings(keepout_size) {40.230 38.340}

# The keep-out's lower edge lies on row 210, which it cuts: the tx pins and the egress slices spread
# over the 209 whole rows below it (0.51 um a bit).
set settings(tx_rows) 209

# Banks in the west 35 um. The delay line is staggered: stacked with halos it needs 59.2 um, and the
# core below the keep-out is 56.7 um. The high half stands a halo, a pin channel and a halo west of
# the low half, so that its pin edge faces open core above the low half.
set settings(bank_east_column) 35.0
set settings(delay_arrangement) staggered
set settings(delay_stagger) 6.48

# The abstract obstructs every layer over the whole die.
set settings(abstract_box) {0 0 192.348 96.12}

# Supply: fec_rx_1000's 1.7 um M8 straps; fec_rx's 1.0 um straps read 0.97% on VSS at 937.5 MHz
# (run 008) against the block's 1.0% share.
set settings(pdn_m8_width) 1.7

# SLVT planned for repair, as a share of the cells (the limit is 25%)
set settings(slvt_budget) 0.15

# Port registers at the tree stage, as in fec_rx_1000: those earlier than the mean arrival by more
# than 30 ps get clock buffers of their own, and the stage stops above 48 ps (the limit is 53.3 ps).
set settings(port_clock_delay) {30 BUFx2_ASAP7_75t_L 3}
set settings(port_skew_margin) 48

# spare cells as in fec_rx_1000b
set settings(spare_pitch) 19

# Macro halo: the high delay-line half's origin lies on the 2.16 um grid that its M4 pins and the rows
# share, so its top is 1.70 um below the keep-out. With fec_rx's 1.08 um halo the 0.62 um left between
# halo and keep-out held a row over the macro and a stub of the M7 grid that pdngen cannot repair
# (PDN-0179 in the first floorplan); a halo of 1.70 um meets the keep-out.
set settings(macro_halo) 1.70

# Bank levels 23.76 um apart: snapped down from the quarters of the core, the two lowest stood 4.80 um
# apart, and the 1.40 um between their halos left an M7 channel that pdngen cannot repair
# (PDN-0179). The lowest bank's halo reaches below the core edge, so no strip is left under it.
set settings(bank_levels) {2.16 25.92 49.68 73.44}

# Spare clusters stand 1.08 um clear of the keep-out. In the first trial (run 014) detailed placement
# moved a NOR2 of the cluster at the keep-out's south-west corner three rows up, west of the
# keep-out, and the cluster's extent then wrapped the corner, which the spare check refuses.
set settings(spare_keepout_clearance) 1.08
