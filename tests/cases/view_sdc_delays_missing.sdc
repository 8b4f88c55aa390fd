# Functional SDC with input delays on rx_* alone, so that rst_n, scan_en and scan_in have none,
# must fail make check-views-test
create_clock -name clk -period 1066.667 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 731.7 [get_ports rx_*]
set_input_delay -clock clk -min 306.7 [get_ports rx_*]
set_output_delay -clock clk -max 223.3 [all_outputs]
set_output_delay -clock clk -min -306.7 [all_outputs]
