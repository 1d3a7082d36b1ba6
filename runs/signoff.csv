name,figure,value
pcd_engine,bench_cycles,4993
pcd_engine,bench_throughput_gbps,346.4
pcd_engine,cell_area_um2,9772.11
pcd_engine,core_area_um2,29962
pcd_engine,die_area_um2,30714.4
pcd_engine,excepted_endpoints,27
pcd_engine,exceptions,2
pcd_engine,hold_slack_ns,0.004033
pcd_engine,period_ns,0.8888
pcd_engine,power_mw,43.7161
pcd_engine,setup_slack_ns,0.02097
pcd_engine,synth_cells,50385
pcd_engine,timed_endpoints,51175
pcd_engine,wire_length_um,516025
pcd_top,bench_cycles,4993
pcd_top,bench_throughput_gbps,346.4
pcd_top,cell_area_um2,13443.2
pcd_top,core_area_um2,325335
pcd_top,die_area_um2,327897
pcd_top,excepted_endpoints,514
pcd_top,exceptions,5
pcd_top,hold_slack_ns,-0.09709
pcd_top,max_delays_ns,0.8888
pcd_top,period_ns,0.8888
pcd_top,setup_slack_ns,-0.156724
pcd_top,synth_cells,39445
pcd_top,timed_endpoints,76176
pcd_top,wire_length_um,1.7028e+06
