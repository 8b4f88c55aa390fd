# The shift SDC at SS as the views wrote it up to release 1.4 (flow/views.tcl from
# constraints/fec_rx_shift.sdc of commit b90564e), with scan_en held at 1 and the port delays counted
# from the arrivals of run 008 (333.9 ps late, 289.0 ps early): must fail make check-views-test,
# because no path from scan_en is timed
# fec_rx scan shift mode, 100 MHz (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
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

# scan_en held for the shift mode
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester on the west: scan_in, scan_en, rst_n, rx_*
set inputs [get_ports {rx_* rst_n scan_en scan_in*}]
set_input_delay -clock clk -max [expr {3000 + 333.9}] $inputs
set_input_delay -clock clk -min [expr {0 + 289.0}] $inputs

# tester on the east: scan_out, tx_*
set_output_delay -clock clk -max [expr {3000 - 333.9}] [all_outputs]
set_output_delay -clock clk -min [expr {0 - 289.0}] [all_outputs]
