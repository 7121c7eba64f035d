name,figure,value
aquifer_tf,bench_latency_cycles,54
aquifer_tf,bench_throughput_mtracks_s,22.831
aquifer_tf,cell_area_um2,1.39122e+06
aquifer_tf,core_area_um2,4.17294e+06
aquifer_tf,die_area_um2,4.59749e+06
aquifer_tf,excepted_endpoints,2228
aquifer_tf,exceptions,11
aquifer_tf,hold_slack_ns,0.023357
aquifer_tf,max_delays_ns,7.3
aquifer_tf,period_ns,7.3
aquifer_tf,power_mw,83.5104
aquifer_tf,setup_slack_ns,0.11597
aquifer_tf,synth_cells,152921
aquifer_tf,timed_endpoints,77208
aquifer_tf,wire_length_um,5.04853e+06
