name,figure,value
rockjumper,bench_cycles,10126
rockjumper,bench_link_rate_pct,100
rockjumper,cell_area_um2,919037
rockjumper,core_area_um2,2.12215e+06
rockjumper,die_area_um2,4.87222e+06
rockjumper,excepted_endpoints,16469
rockjumper,exceptions,33
rockjumper,hold_slack_ns,0.033805
rockjumper,max_delays_ns,152
rockjumper,multicycles,8
rockjumper,period_ns,7.2727
rockjumper,power_mw,125.115
rockjumper,setup_slack_ns,0.097566
rockjumper,synth_cells,43853
rockjumper,timed_endpoints,64316
rockjumper,wire_length_um,3.05501e+06
