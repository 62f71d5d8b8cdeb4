name,figure,value
cluster,bench_boundary_words_per_cycle,12
cluster,bench_stressmark_end_ns,7400
cluster,bench_stressmark_start_ns,4400
cluster,cell_area_um2,4933.07
cluster,core_area_um2,88050.2
cluster,die_area_um2,89304.6
cluster,excepted_endpoints,682
cluster,exceptions,16
cluster,hold_slack_ns,0.014769
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,109.215
cluster,setup_slack_ns,0.026026
cluster,synth_cells,31045
cluster,timed_endpoints,36075
cluster,wire_length_um,247640
tile,bench_cycles,3149
tile,bench_stressmark_end_ns,3149.3
tile,bench_stressmark_start_ns,149.3
tile,bench_words_per_cycle,5
tile,cell_area_um2,3932.56
tile,core_area_um2,7141.94
tile,die_area_um2,7343.8
tile,excepted_endpoints,0
tile,exceptions,8
tile,hold_slack_ns,0.008009
tile,period_ns,1
tile,power_mw,11.2101
tile,setup_slack_ns,0.026841
tile,synth_cells,26311
tile,timed_endpoints,21513
tile,wire_length_um,161460
