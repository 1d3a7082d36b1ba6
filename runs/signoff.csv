name,figure,value
pcd_engine,bench_cycles,4993
pcd_engine,bench_throughput_gbps,346.4
pcd_engine,cell_area_um2,9778.12
pcd_engine,core_area_um2,29962
pcd_engine,die_area_um2,30714.4
pcd_engine,excepted_endpoints,27
pcd_engine,exceptions,2
pcd_engine,hold_slack_ns,0.003651
pcd_engine,period_ns,0.8888
pcd_engine,power_mw,43.707
pcd_engine,setup_slack_ns,0.024897
pcd_engine,synth_cells,50385
pcd_engine,timed_endpoints,51175
pcd_engine,wire_length_um,515893
