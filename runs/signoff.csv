name,figure,value
rockjumper,bench_cycles,10126
rockjumper,bench_link_rate_pct,100
rockjumper,cell_area_um2,941075
rockjumper,core_area_um2,2.15741e+06
rockjumper,die_area_um2,4.9014e+06
rockjumper,excepted_endpoints,16747
rockjumper,exceptions,33
rockjumper,hold_slack_ns,0.037765
rockjumper,max_delays_ns,152
rockjumper,multicycles,8
rockjumper,period_ns,7.2727
rockjumper,power_mw,126.52
rockjumper,setup_slack_ns,0.12283
rockjumper,synth_cells,45886
rockjumper,timed_endpoints,65300
rockjumper,wire_length_um,3.0346e+06
