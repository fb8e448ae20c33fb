name,figure,value
ellsworth_plt,bench_cu_interval_cycles,1668
ellsworth_plt,cell_area_um2,15514.8
ellsworth_plt,core_area_um2,33724.1
ellsworth_plt,die_area_um2,35308.4
ellsworth_plt,excepted_endpoints,202
ellsworth_plt,exceptions,9
ellsworth_plt,hold_slack_ns,0.002973
ellsworth_plt,max_delays_ns,1
ellsworth_plt,own_power_mw,24.2901
ellsworth_plt,period_ns,1
ellsworth_plt,power_mw,50.3387
ellsworth_plt,setup_slack_ns,0.019872
ellsworth_plt,synth_cells,80803
ellsworth_plt,timed_endpoints,104910
ellsworth_plt,wire_length_um,641995
ellsworth_plt_eco,bench_cu_interval_cycles,1674
ellsworth_plt_eco,cell_area_um2,12547
ellsworth_plt_eco,core_area_um2,33724.1
ellsworth_plt_eco,die_area_um2,35308.4
ellsworth_plt_eco,excepted_endpoints,202
ellsworth_plt_eco,exceptions,9
ellsworth_plt_eco,hold_slack_ns,0.007092
ellsworth_plt_eco,max_delays_ns,1
ellsworth_plt_eco,period_ns,1
ellsworth_plt_eco,power_mw,52.5107
ellsworth_plt_eco,setup_slack_ns,0.015236
ellsworth_plt_eco,synth_cells,70313
ellsworth_plt_eco,timed_endpoints,82811
ellsworth_plt_eco,wire_length_um,488812
