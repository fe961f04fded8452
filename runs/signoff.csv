name,figure,value
rockjumper,bench_cycles,10126
rockjumper,bench_link_rate_pct,100
rockjumper,cell_area_um2,924587
rockjumper,core_area_um2,2.12044e+06
rockjumper,die_area_um2,4.87222e+06
rockjumper,excepted_endpoints,16817
rockjumper,exceptions,33
rockjumper,hold_slack_ns,0.00991
rockjumper,max_delays_ns,173.8
rockjumper,multicycles,8
rockjumper,period_ns,7.2727
rockjumper,power_mw,128.542
rockjumper,setup_slack_ns,0.2411
rockjumper,synth_cells,42624
rockjumper,timed_endpoints,65316
rockjumper,wire_length_um,3.08096e+06
