name,figure,value
xtc_tile,bench_max_latency_cycles,40
xtc_tile,bench_wells_per_cycle,2
xtc_tile,cell_area_um2,6852.98
xtc_tile,core_area_um2,11026.1
xtc_tile,die_area_um2,11511.9
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,1
xtc_tile,hold_slack_ns,0.006879
xtc_tile,period_ns,0.943
xtc_tile,power_mw,8.62477
xtc_tile,setup_slack_ns,0.012165
xtc_tile,synth_cells,49571
xtc_tile,timed_endpoints,26508
xtc_tile,wire_length_um,192626
