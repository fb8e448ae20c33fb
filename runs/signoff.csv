name,figure,value
ellsworth_plt,bench_cu_interval_cycles,1674
ellsworth_plt,cell_area_um2,13062.3
ellsworth_plt,core_area_um2,33724.1
ellsworth_plt,die_area_um2,35308.4
ellsworth_plt,excepted_endpoints,202
ellsworth_plt,exceptions,10
ellsworth_plt,hold_slack_ns,-0.205172
ellsworth_plt,max_delays_ns,1
ellsworth_plt,period_ns,1
ellsworth_plt,power_mw,52.6408
ellsworth_plt,setup_slack_ns,0.03206
ellsworth_plt,synth_cells,70734
ellsworth_plt,timed_endpoints,66200
ellsworth_plt,wire_length_um,486270
