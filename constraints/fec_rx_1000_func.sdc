# fec_rx_1000 functional mode, 1000 MHz (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# Scan enable is held low in functional sign-off only. The flow leaves it free, so that the
# shift paths (QN to SI) and the clock gates' test enable get hold repair at this period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DSP alongside on the west: rx_*, rst_n, scan_en, scan_in
set outside [at_mean_arrival clk]
set inputs [get_ports {rx_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 425 $inputs
set_input_delay {*}$outside -min 0 $inputs

# RS encoder across the lane on the east: tx_*, scan_out
set_output_delay {*}$outside -max 530 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
