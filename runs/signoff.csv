name,figure,value
rockjumper,bench_cycles,10126
rockjumper,bench_link_rate_pct,100
rockjumper,cell_area_um2,910887
rockjumper,core_area_um2,2.11958e+06
rockjumper,die_area_um2,4.87222e+06
rockjumper,excepted_endpoints,16352
rockjumper,exceptions,30
rockjumper,hold_slack_ns,0.033268
rockjumper,max_delays_ns,12
rockjumper,multicycles,7
rockjumper,period_ns,7.2727
rockjumper,power_mw,124.333
rockjumper,setup_slack_ns,0.064081
rockjumper,synth_cells,43846
rockjumper,timed_endpoints,64040
rockjumper,wire_length_um,2.87317e+06
