name,figure,value
wight_array,bench_cycles,6005
wight_array,bench_duplex_macs_per_cycle,24
wight_array,bench_macs_per_cycle,48
wight_array,bench_steady_end_ns,5146
wight_array,bench_steady_start_ns,2801
wight_array,bench_triplex_macs_per_cycle,16
wight_array,cell_area_um2,3754.13
wight_array,core_area_um2,105405
wight_array,die_area_um2,106872
wight_array,excepted_endpoints,3572
wight_array,exceptions,16
wight_array,hold_slack_ns,0.005084
wight_array,max_delays_ns,13.443
wight_array,period_ns,0.943
wight_array,power_mw,131.591
wight_array,setup_slack_ns,0.05264
wight_array,synth_cells,19419
wight_array,timed_endpoints,34976
wight_array,wire_length_um,375218
wight_array_w64,bench_cycles,6005
wight_array_w64,bench_duplex_macs_per_cycle,24
wight_array_w64,bench_macs_per_cycle,48
wight_array_w64,bench_steady_end_ns,5146
wight_array_w64,bench_steady_start_ns,2801
wight_array_w64,bench_triplex_macs_per_cycle,16
wight_array_w64,cell_area_um2,3827.26
wight_array_w64,core_area_um2,89244.5
wight_array_w64,die_area_um2,90691.2
wight_array_w64,excepted_endpoints,3590
wight_array_w64,exceptions,16
wight_array_w64,hold_slack_ns,0.004781
wight_array_w64,max_delays_ns,13.443
wight_array_w64,period_ns,0.943
wight_array_w64,power_mw,147.984
wight_array_w64,setup_slack_ns,0.059521
wight_array_w64,synth_cells,19533
wight_array_w64,timed_endpoints,35120
wight_array_w64,wire_length_um,361745
wight_array_w64-eco,bench_cycles,6005
wight_array_w64-eco,bench_duplex_macs_per_cycle,24
wight_array_w64-eco,bench_macs_per_cycle,48
wight_array_w64-eco,bench_steady_end_ns,5146
wight_array_w64-eco,bench_steady_start_ns,2801
wight_array_w64-eco,bench_triplex_macs_per_cycle,16
wight_array_w64-eco,cell_area_um2,3854.28
wight_array_w64-eco,core_area_um2,89244.5
wight_array_w64-eco,die_area_um2,90691.2
wight_array_w64-eco,excepted_endpoints,3572
wight_array_w64-eco,exceptions,16
wight_array_w64-eco,hold_slack_ns,0.005313
wight_array_w64-eco,max_delays_ns,13.443
wight_array_w64-eco,period_ns,0.943
wight_array_w64-eco,power_mw,147.99
wight_array_w64-eco,setup_slack_ns,0.007214
wight_array_w64-eco,synth_cells,19558
wight_array_w64-eco,timed_endpoints,35270
wight_array_w64-eco,wire_length_um,380804
wight_array_w64-mfix,bench_cycles,6005
wight_array_w64-mfix,bench_duplex_macs_per_cycle,24
wight_array_w64-mfix,bench_macs_per_cycle,48
wight_array_w64-mfix,bench_steady_end_ns,5146
wight_array_w64-mfix,bench_steady_start_ns,2801
wight_array_w64-mfix,bench_triplex_macs_per_cycle,16
wight_array_w64-mfix,cell_area_um2,3907.21
wight_array_w64-mfix,core_area_um2,89244.5
wight_array_w64-mfix,die_area_um2,90691.2
wight_array_w64-mfix,excepted_endpoints,3584
wight_array_w64-mfix,exceptions,16
wight_array_w64-mfix,hold_slack_ns,0.005402
wight_array_w64-mfix,max_delays_ns,13.443
wight_array_w64-mfix,period_ns,0.943
wight_array_w64-mfix,power_mw,148.007
wight_array_w64-mfix,setup_slack_ns,0.008259
wight_array_w64-mfix,synth_cells,19152
wight_array_w64-mfix,timed_endpoints,35282
wight_array_w64-mfix,wire_length_um,381773
wight_array_w64-spares,bench_cycles,6005
wight_array_w64-spares,bench_duplex_macs_per_cycle,24
wight_array_w64-spares,bench_macs_per_cycle,48
wight_array_w64-spares,bench_steady_end_ns,5146
wight_array_w64-spares,bench_steady_start_ns,2801
wight_array_w64-spares,bench_triplex_macs_per_cycle,16
wight_array_w64-spares,cell_area_um2,3908.72
wight_array_w64-spares,core_area_um2,89244.5
wight_array_w64-spares,die_area_um2,90691.2
wight_array_w64-spares,excepted_endpoints,3572
wight_array_w64-spares,exceptions,16
wight_array_w64-spares,hold_slack_ns,0.005407
wight_array_w64-spares,max_delays_ns,13.443
wight_array_w64-spares,period_ns,0.943
wight_array_w64-spares,power_mw,147.999
wight_array_w64-spares,setup_slack_ns,0.007345
wight_array_w64-spares,synth_cells,19558
wight_array_w64-spares,timed_endpoints,35270
wight_array_w64-spares,wire_length_um,380997
wight_tile,bench_cycles,6005
wight_tile,bench_duplex_macs_per_cycle,24
wight_tile,bench_macs_per_cycle,48
wight_tile,bench_steady_end_ns,5146
wight_tile,bench_steady_start_ns,2801
wight_tile,bench_triplex_macs_per_cycle,16
wight_tile,cell_area_um2,3959.49
wight_tile,core_area_um2,7005.69
wight_tile,die_area_um2,7371.94
wight_tile,excepted_endpoints,0
wight_tile,exceptions,4
wight_tile,hold_slack_ns,0.008583
wight_tile,period_ns,0.943
wight_tile,power_mw,11.0424
wight_tile,setup_slack_ns,0.023165
wight_tile,synth_cells,23177
wight_tile,timed_endpoints,14468
wight_tile,wire_length_um,178978
wight_tile_spares,bench_cycles,6005
wight_tile_spares,bench_duplex_macs_per_cycle,24
wight_tile_spares,bench_macs_per_cycle,48
wight_tile_spares,bench_steady_end_ns,5146
wight_tile_spares,bench_steady_start_ns,2801
wight_tile_spares,bench_triplex_macs_per_cycle,16
wight_tile_spares,cell_area_um2,3999.85
wight_tile_spares,core_area_um2,7005.69
wight_tile_spares,die_area_um2,7371.94
wight_tile_spares,excepted_endpoints,0
wight_tile_spares,exceptions,4
wight_tile_spares,hold_slack_ns,0.008583
wight_tile_spares,period_ns,0.943
wight_tile_spares,power_mw,11.0436
wight_tile_spares,setup_slack_ns,0.023164
wight_tile_spares,synth_cells,23177
wight_tile_spares,timed_endpoints,14468
wight_tile_spares,wire_length_um,179181
