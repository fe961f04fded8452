name,figure,value
rockjumper,bench_cycles,10126
rockjumper,bench_link_rate_pct,100
rockjumper,cell_area_um2,907120
rockjumper,core_area_um2,2.12044e+06
rockjumper,die_area_um2,4.87222e+06
rockjumper,excepted_endpoints,16332
rockjumper,exceptions,30
rockjumper,hold_slack_ns,0.04474
rockjumper,max_delays_ns,12
rockjumper,multicycles,7
rockjumper,period_ns,7.2727
rockjumper,power_mw,123.858
rockjumper,setup_slack_ns,0.236747
rockjumper,synth_cells,43846
rockjumper,timed_endpoints,64030
rockjumper,wire_length_um,2.88799e+06
