name,figure,value
wight_tile,bench_cycles,6005
wight_tile,bench_duplex_macs_per_cycle,24
wight_tile,bench_macs_per_cycle,48
wight_tile,bench_steady_end_ns,5146
wight_tile,bench_steady_start_ns,2801
wight_tile,bench_triplex_macs_per_cycle,16
wight_tile,cell_area_um2,3913.16
wight_tile,core_area_um2,7005.69
wight_tile,die_area_um2,7371.94
wight_tile,excepted_endpoints,0
wight_tile,exceptions,4
wight_tile,hold_slack_ns,0.00813
wight_tile,period_ns,0.943
wight_tile,power_mw,10.6439
wight_tile,setup_slack_ns,0.031073
wight_tile,synth_cells,22758
wight_tile,timed_endpoints,14396
wight_tile,wire_length_um,167051
