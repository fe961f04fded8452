name,figure,value
rockjumper,bench_cycles,10126
rockjumper,bench_link_rate_pct,100
rockjumper,cell_area_um2,890297
rockjumper,core_area_um2,2.11082e+06
rockjumper,die_area_um2,4.87222e+06
rockjumper,excepted_endpoints,16354
rockjumper,exceptions,30
rockjumper,hold_slack_ns,-0.096639
rockjumper,max_delays_ns,12
rockjumper,multicycles,7
rockjumper,period_ns,7.2727
rockjumper,power_mw,120.266
rockjumper,setup_slack_ns,-1.28482
rockjumper,synth_cells,43160
rockjumper,timed_endpoints,63982
rockjumper,wire_length_um,3.00172e+06
