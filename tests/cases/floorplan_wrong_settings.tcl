# Wrong flow settings for the floorplan check: utilization 0.60 and signal layers up to M8 (must fail)

# run
set settings(threads) 8

# libraries: slow corner, LVT first, SLVT allowed
set settings(vt) {L SL}
set settings(corner) SS

# floorplan
# The die is sized from the synthesized area (scan flops counted) until RTL freeze fixes it here as {width height}.
set settings(die) {}
set settings(aspect) 1.4
set settings(utilization) 0.60
set settings(core_margin) 1.08
set settings(keepout_width) 0.25
set settings(keepout_height) [expr {1.0 / 3.0}]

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

# Bit slices: register patterns, matched against instance names without escapes. A register that
# drives a module's output port directly is named after the port in the flat netlist, hence the
# second name (u_syndrome.row_q drives pair_row, u_egress.data_q drives tx_data).
set settings(slice_ingress) {^u_ingress\.row_q\[(\d+)\]}
set settings(slice_syndrome) {^u_syndrome\.(?:row_q|pair_row)\[(\d+)\]}
set settings(slice_payload) {^u_egress\.payload_q\[(\d+)\]}
set settings(slice_data) {^u_egress\.(?:data_q|tx_data)\[(\d+)\]}
set settings(slice_window) {^u_window\.(?:.*\.)?syn_q\[(\d+)\]\[(\d+)\]}
set settings(window_positions) 36
set settings(window_centre) 0.45
set settings(window_bit_rows) 2

# routing
set settings(signal_layers) {M1 M8}
set settings(clock_layers) {M4 M7}
set settings(supply_layers) {M8 M9}
set settings(layer_adjustment) 0.25

# scan
set settings(scan_chains) 16

# placement
set settings(place_density) 0.62
set settings(gpl_timing_driven) 1
set settings(setup_margin) 0
