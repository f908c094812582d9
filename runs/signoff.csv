name,figure,value
nce,bench_bus_page_cycles,4320
nce,bench_page_cycles,1080
nce,bench_suspend_cycles,4
nce,cell_area_um2,695498
nce,core_area_um2,2.66656e+06
nce,die_area_um2,2.69916e+06
nce,excepted_endpoints,706
nce,exceptions,26
nce,hold_slack_ns,0.082312
nce,max_delays_ns,8.695
nce,period_ns,8.695
nce,power_mw,13.8001
nce,setup_slack_ns,1.03916
nce,synth_cells,32344
nce,timed_endpoints,30559
nce,wire_length_um,2.57375e+06
nce_130mhz,bench_bus_page_cycles,4320
nce_130mhz,bench_page_cycles,1080
nce_130mhz,bench_suspend_cycles,4
nce_130mhz,cell_area_um2,686262
nce_130mhz,core_area_um2,2.66656e+06
nce_130mhz,die_area_um2,2.69916e+06
nce_130mhz,excepted_endpoints,706
nce_130mhz,exceptions,26
nce_130mhz,hold_slack_ns,0.056936
nce_130mhz,max_delays_ns,7.692
nce_130mhz,period_ns,7.692
nce_130mhz,power_mw,13.8626
nce_130mhz,setup_slack_ns,0.534729
nce_130mhz,synth_cells,31040
nce_130mhz,timed_endpoints,30559
nce_130mhz,wire_length_um,2.6091e+06
nce_d32,bench_bus_page_cycles,4320
nce_d32,bench_page_cycles,1080
nce_d32,bench_suspend_cycles,4
nce_d32,cell_area_um2,1.10385e+06
nce_d32,core_area_um2,3.5721e+06
nce_d32,die_area_um2,3.60982e+06
nce_d32,excepted_endpoints,706
nce_d32,exceptions,26
nce_d32,hold_slack_ns,0.058113
nce_d32,max_delays_ns,8.695
nce_d32,period_ns,8.695
nce_d32,power_mw,16.2346
nce_d32,setup_slack_ns,0.44231
nce_d32,synth_cells,54448
nce_d32,timed_endpoints,45729
nce_d32,wire_length_um,5.70625e+06
nce_eco1,bench_bus_page_cycles,4320
nce_eco1,bench_page_cycles,1080
nce_eco1,bench_suspend_cycles,4
nce_eco1,cell_area_um2,698656
nce_eco1,core_area_um2,2.66656e+06
nce_eco1,die_area_um2,2.69916e+06
nce_eco1,excepted_endpoints,706
nce_eco1,exceptions,26
nce_eco1,hold_slack_ns,0.082312
nce_eco1,max_delays_ns,8.695
nce_eco1,period_ns,8.695
nce_eco1,power_mw,13.8062
nce_eco1,setup_slack_ns,0.930701
nce_eco1,synth_cells,31804
nce_eco1,timed_endpoints,30559
nce_eco1,wire_length_um,2.59505e+06
nce_eco2,bench_bus_page_cycles,4320
nce_eco2,bench_page_cycles,1080
nce_eco2,bench_suspend_cycles,4
nce_eco2,cell_area_um2,741522
nce_eco2,core_area_um2,2.66656e+06
nce_eco2,die_area_um2,2.69916e+06
nce_eco2,excepted_endpoints,706
nce_eco2,exceptions,26
nce_eco2,hold_slack_ns,0.085155
nce_eco2,max_delays_ns,8.695
nce_eco2,period_ns,8.695
nce_eco2,power_mw,14.0233
nce_eco2,setup_slack_ns,0.901619
nce_eco2,synth_cells,31765
nce_eco2,timed_endpoints,31103
nce_eco2,wire_length_um,2.67514e+06
nce_lp,bench_bus_page_cycles,4320
nce_lp,bench_page_cycles,1080
nce_lp,bench_suspend_cycles,4
nce_lp,cell_area_um2,728375
nce_lp,core_area_um2,2.66656e+06
nce_lp,die_area_um2,2.69916e+06
nce_lp,excepted_endpoints,708
nce_lp,exceptions,26
nce_lp,hold_slack_ns,0.092002
nce_lp,max_delays_ns,8.695
nce_lp,period_ns,8.695
nce_lp,power_mw,8.78561
nce_lp,setup_slack_ns,0.186178
nce_lp,synth_cells,30015
nce_lp,timed_endpoints,31318
nce_lp,wire_length_um,2.7063e+06
nce_q1p,bench_bus_page_cycles,4320
nce_q1p,bench_page_cycles,1080
nce_q1p,bench_suspend_cycles,4
nce_q1p,cell_area_um2,737160
nce_q1p,core_area_um2,2.49672e+06
nce_q1p,die_area_um2,2.52826e+06
nce_q1p,excepted_endpoints,708
nce_q1p,exceptions,26
nce_q1p,hold_slack_ns,0.098952
nce_q1p,max_delays_ns,8.695
nce_q1p,period_ns,8.695
nce_q1p,power_mw,8.22904
nce_q1p,setup_slack_ns,1.05356
nce_q1p,synth_cells,30653
nce_q1p,timed_endpoints,31980
nce_q1p,wire_length_um,2.62848e+06
nce_spares,bench_bus_page_cycles,4320
nce_spares,bench_page_cycles,1080
nce_spares,bench_suspend_cycles,4
nce_spares,cell_area_um2,741522
nce_spares,core_area_um2,2.66656e+06
nce_spares,die_area_um2,2.69916e+06
nce_spares,excepted_endpoints,706
nce_spares,exceptions,26
nce_spares,hold_slack_ns,0.085155
nce_spares,max_delays_ns,8.695
nce_spares,period_ns,8.695
nce_spares,power_mw,14.0202
nce_spares,setup_slack_ns,0.917281
nce_spares,synth_cells,31804
nce_spares,timed_endpoints,31099
nce_spares,wire_length_um,2.67299e+06
