# fec_rx flow settings, by stage (read by the stages and by scripts/check_floorplan.tcl)

# run
set settings(threads) 8

# libraries: slow corner, LVT first, SLVT allowed
set settings(vt) {L SL}
set settings(corner) SS

# floorplan
# Outline fixed at RTL freeze: the die that 50% starting utilization gives for the frozen RTL (run 006).
# With the setting empty, the floorplan stage sizes the die from the synthesized area again.
set settings(die) {160.758 115.020}
set settings(aspect) 1.4
set settings(utilization) 0.50
set settings(core_margin) 1.08
set settings(keepout_width) 0.25
set settings(keepout_height) [expr {1.0 / 3.0}]
# A level whose keep-out has a size of its own gives it here in um, width and height; empty, the
# keep-out is the fractions above of the die, snapped outwards to the site and row grid.
set settings(keepout_size) {}
# Rows from the core's south edge over which the tx pins and the egress slices spread; empty, every
# row up to the keep-out. The row just below the keep-out is cut at its west edge, and with fewer
# rows than fec_rx's the last bit would land on it.
set settings(tx_rows) {}

# The LEF abstract obstructs every layer over this box (um), which release 1.0's wiring filled down
# to its lowest wire. A level whose shapes all lie inside it shows the chip top the same abstract.
set settings(abstract_box) {0 0.715 160.758 115.02}

# pins
set settings(pin_layer) M4
set settings(west_pins) {rx_data rx_valid rx_ctrl clk rst_n scan_en scan_in}
set settings(east_pins) {tx_data tx_valid tx_ctrl scan_out}

# macros: pin edge of the west and east bank columns and of the delay line, halo and pin channel
set settings(bank_master) fakeregfile_32x46
set settings(delay_master) fakeregfile_64x64
set settings(bank_pin_sides) {east west}
set settings(delay_pin_side) east
set settings(macro_halo) 1.08
set settings(macro_pin_channel) 4.32
# Bank columns: the west column's west edge this far (um) east of the core's west edge, and the east
# column's east edge at this fraction of the die width, or at this x in um where the value is 1 or more.
set settings(bank_west_column) 5.4
set settings(bank_east_column) 0.30
# The banks' four levels: empty, each level's middle on a quarter of the core, snapped down to the
# 2.16 um grid of the macros' origins; or the origins' y in um, from the south.
set settings(bank_levels) {}
# Delay line: "stacked", both macros in one column (the high half one halo below the keep-out), or
# "staggered", the high half's east edge this far (um) west of the low half's west edge.
set settings(delay_arrangement) stacked
set settings(delay_stagger) 0

# power grid: width of the M8 straps, which carry no signals (um)
set settings(pdn_m8_width) 1.0

# Bit slices: register patterns, matched against instance names without escapes. A register that
# drives a module's output port directly is named after the port in the flat netlist, hence the
# second name (u_syndrome.row_q drives pair_row, u_egress.data_q drives tx_data).
set settings(slice_ingress) {^u_ingress\.row_q\[(\d+)\]}
set settings(slice_syndrome) {^u_syndrome\.(?:row_q|pair_row)\[(\d+)\]}
set settings(slice_payload) {^u_egress\.payload_q\[(\d+)\]}
set settings(slice_data) {^u_egress\.(?:data_q|tx_data)\[(\d+)\]}
# The window's syndromes are one packed array, syn_q[position * 17 + bit]. Synthesis names a
# register after the entry that reads it where there is one: g_entry[p].shifted_syndrome is
# syn_q[p - 1].
set settings(slice_window) {^u_window\.syn_q\[(\d+)\]\$}
set settings(slice_window_next) {^u_window\.g_entry\[(\d+)\]\.shifted_syndrome\[(\d+)\]\$}
set settings(window_positions) 36
set settings(window_centre) 0.45
set settings(window_bit_rows) 2

# routing
set settings(signal_layers) {M1 M7}
set settings(clock_layers) {M4 M7}
set settings(supply_layers) {M8 M9}
set settings(layer_adjustment) 0.25

# scan
set settings(scan_chains) 16

# placement
set settings(place_density) 0.62
set settings(gpl_timing_driven) 1
set settings(setup_margin) 0

# Spare cells: clusters of one cell of each type on a grid of this pitch (um; 0 leaves them out),
# every standard cell within reach (um) of one after global placement, one cluster beside the
# registers matched by spare_near, and the cluster's rows of cells
set settings(spare_pitch) 0
set settings(spare_reach) 11
set settings(spare_cells) {
    inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 flop SDFHx1 tie TIELOx1
}
set settings(spare_rows) {{flop} {xor2 aoi22 tie} {oai22 nand2_0 nand2_1} {nor2_0 nor2_1 inv_0 inv_1 buf}}
set settings(spare_near) {^u_control\.(?:refused_q|value_q)}
# clearance (um) between a cluster and a hard placement blockage (the keep-out)
set settings(spare_keepout_clearance) 0

# ---- clock tree, routing and finishing (build/route) ----

# run
set settings(route_threads) 12

# timing corners: setup at SS, hold at FF
set settings(corners) {slow SS fast FF}

# clock tree
set settings(cts_root_buffer) BUFx12_ASAP7_75t_L
set settings(cts_buffers) {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set settings(cts_macro_buffer) BUFx12_ASAP7_75t_L
set settings(cts_macro_feed_levels) 2
set settings(cts_options) {-dont_use_dummy_load}

# repair after the tree and at global route (ps)
set settings(route_setup_margin) 10
set settings(hold_margin) 15

# Slew and capacitance are repaired to 80% of their limits, and no net drives more than 64 loads:
# a 95-load net that met the slew limit on estimated parasitics reached 351 ps of 320 once extracted.
set settings(slew_margin) 20
set settings(cap_margin) 20
set settings(max_fanout) 64

# port buffers
set settings(port_buffer) BUFx2_ASAP7_75t_L

# global route: capacity taken off each layer, from the congestion map
set settings(groute_adjustments) {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# ECO on the routed database: clock pins are held to this slew at TT (ps; sign-off allows 60), and
# a slow leaf net's sinks within the radius (um) of its worst one get a buffer of their own.
set settings(eco_clock_slew) 50
set settings(eco_group_radius) 15
set settings(eco_clock_buffer) BUFx12_ASAP7_75t_L

# ECO hold margin at FF on extracted parasitics (ps)
set settings(eco_hold_margin) 15

# Filler of each Vt in use: the placer fills a gap only with cells of its neighbours' Vt (DPL-0050).
set settings(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
