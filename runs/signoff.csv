name,figure,value
tile,bench_cycles,3152
tile,bench_words_per_cycle,5
tile,cell_area_um2,3856.66
tile,core_area_um2,7141.94
tile,die_area_um2,7343.8
tile,excepted_endpoints,0
tile,exceptions,8
tile,hold_slack_ns,0.007704
tile,period_ns,1
tile,power_mw,10.937
tile,setup_slack_ns,0.006001
tile,synth_cells,26293
tile,timed_endpoints,21459
tile,wire_length_um,158730
