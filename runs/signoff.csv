name,figure,value
dpin,bench_decoded_gbps,80
dpin,bench_latency_cycles,425
dpin,cell_area_um2,8608.85
dpin,core_area_um2,26784.3
dpin,die_area_um2,27515.8
dpin,excepted_endpoints,168
dpin,exceptions,10
dpin,hold_slack_ns,0.003797
dpin,max_delays_ns,0.8
dpin,period_ns,1
dpin,power_mw,95.8515
dpin,setup_slack_ns,0.037164
dpin,synth_cells,56519
dpin,timed_endpoints,40729
dpin,wire_length_um,306221
