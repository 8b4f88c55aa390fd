name,figure,value
fec_rx,bench_row_latency_cycles,42
fec_rx,bench_rows_per_cycle,1
fec_rx,bench_steady_end_ns,2889.97
fec_rx,bench_steady_start_ns,50.683
fec_rx,cell_area_um2,7105.52
fec_rx,core_area_um2,17899.4
fec_rx,die_area_um2,18490.4
fec_rx,excepted_endpoints,0
fec_rx,exceptions,1
fec_rx,hold_slack_ns,0.013067
fec_rx,period_ns,1.06667
fec_rx,power_mw,73.8099
fec_rx,setup_slack_ns,0.034911
fec_rx,synth_cells,55412
fec_rx,timed_endpoints,22353
fec_rx,wire_length_um,380735
fec_rx-eco1,bench_row_latency_cycles,42
fec_rx-eco1,bench_rows_per_cycle,1
fec_rx-eco1,bench_steady_end_ns,2889.97
fec_rx-eco1,bench_steady_start_ns,50.683
fec_rx-eco1,cell_area_um2,7142.41
fec_rx-eco1,core_area_um2,17899.4
fec_rx-eco1,die_area_um2,18490.4
fec_rx-eco1,excepted_endpoints,0
fec_rx-eco1,exceptions,1
fec_rx-eco1,hold_slack_ns,0.013476
fec_rx-eco1,period_ns,1.06667
fec_rx-eco1,power_mw,73.8372
fec_rx-eco1,setup_slack_ns,0.031922
fec_rx-eco1,synth_cells,55582
fec_rx-eco1,timed_endpoints,22353
fec_rx-eco1,wire_length_um,389856
fec_rx_1000,bench_row_latency_cycles,42
fec_rx_1000,bench_rows_per_cycle,1
fec_rx_1000,bench_steady_end_ns,2708.5
fec_rx_1000,bench_steady_start_ns,47.5
fec_rx_1000,cell_area_um2,7115.16
fec_rx_1000,core_area_um2,17899.4
fec_rx_1000,die_area_um2,18490.4
fec_rx_1000,excepted_endpoints,0
fec_rx_1000,exceptions,1
fec_rx_1000,hold_slack_ns,0.013472
fec_rx_1000,period_ns,1
fec_rx_1000,power_mw,79.027
fec_rx_1000,setup_slack_ns,0.020595
fec_rx_1000,synth_cells,55526
fec_rx_1000,timed_endpoints,22353
fec_rx_1000,wire_length_um,389342
fec_rx_1000b,bench_row_latency_cycles,42
fec_rx_1000b,bench_rows_per_cycle,1
fec_rx_1000b,bench_steady_end_ns,2708.5
fec_rx_1000b,bench_steady_start_ns,47.5
fec_rx_1000b,cell_area_um2,7247.05
fec_rx_1000b,core_area_um2,17899.4
fec_rx_1000b,die_area_um2,18490.4
fec_rx_1000b,excepted_endpoints,0
fec_rx_1000b,exceptions,1
fec_rx_1000b,hold_slack_ns,0.009554
fec_rx_1000b,period_ns,1
fec_rx_1000b,power_mw,79.3559
fec_rx_1000b,setup_slack_ns,0.020479
fec_rx_1000b,synth_cells,55526
fec_rx_1000b,timed_endpoints,22584
fec_rx_1000b,wire_length_um,393136
fec_rx_1000b-eco2,bench_row_latency_cycles,42
fec_rx_1000b-eco2,bench_rows_per_cycle,1
fec_rx_1000b-eco2,bench_steady_end_ns,2708.5
fec_rx_1000b-eco2,bench_steady_start_ns,47.5
fec_rx_1000b-eco2,cell_area_um2,7247.05
fec_rx_1000b-eco2,core_area_um2,17899.4
fec_rx_1000b-eco2,die_area_um2,18490.4
fec_rx_1000b-eco2,excepted_endpoints,0
fec_rx_1000b-eco2,exceptions,1
fec_rx_1000b-eco2,hold_slack_ns,0.014075
fec_rx_1000b-eco2,period_ns,1
fec_rx_1000b-eco2,power_mw,79.3642
fec_rx_1000b-eco2,setup_slack_ns,0.021216
fec_rx_1000b-eco2,synth_cells,56110
fec_rx_1000b-eco2,timed_endpoints,22584
fec_rx_1000b-eco2,wire_length_um,393824
fec_rx_wide,bench_row_latency_cycles,42
fec_rx_wide,bench_rows_per_cycle,1
fec_rx_wide,bench_steady_end_ns,2889.97
fec_rx_wide,bench_steady_start_ns,50.683
fec_rx_wide,cell_area_um2,7232.48
fec_rx_wide,core_area_um2,17870.1
fec_rx_wide,die_area_um2,18488.5
fec_rx_wide,excepted_endpoints,0
fec_rx_wide,exceptions,1
fec_rx_wide,hold_slack_ns,0.01373
fec_rx_wide,period_ns,1.06667
fec_rx_wide,power_mw,74.4444
fec_rx_wide,setup_slack_ns,0.033668
fec_rx_wide,synth_cells,55526
fec_rx_wide,timed_endpoints,22620
fec_rx_wide,wire_length_um,391867
