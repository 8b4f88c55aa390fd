# fec_rx scan shift mode, 100 MHz (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en has no case value here: the tester drops it after the last shift edge and raises it
# again before the next shift, so its paths to the scan flops' SE pins and to the clock gates'
# test enable are timed at this period with the input budget below.

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester on the west: scan_in, scan_en, rst_n, rx_*
set outside [at_mean_arrival clk]
set inputs [get_ports {rx_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# tester on the east: scan_out, tx_*
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
