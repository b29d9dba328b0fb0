name,figure,value
c2c_strip,bench_flag_latency_cycles,11
c2c_strip,cell_area_um2,599657
c2c_strip,core_area_um2,1.34229e+06
c2c_strip,die_area_um2,1.39246e+06
c2c_strip,excepted_endpoints,0
c2c_strip,exceptions,4
c2c_strip,hold_slack_ns,0.048389
c2c_strip,layout_cells,39528
c2c_strip,period_ns,6.6667
c2c_strip,power_mw,76.2156
c2c_strip,setup_slack_ns,0.21365
c2c_strip,synth_cells,33859
c2c_strip,timed_endpoints,18322
c2c_strip,wire_length_um,2.76786e+06
pienzara_c2c,bench_line_rate_khz,288.46
pienzara_c2c,bench_pixels_per_cycle,8
pienzara_c2c,cell_area_um2,479247
pienzara_c2c,core_area_um2,6.98631e+06
pienzara_c2c,die_area_um2,7.02649e+06
pienzara_c2c,die_aspect,3.49697
pienzara_c2c,excepted_endpoints,2124
pienzara_c2c,exceptions,8
pienzara_c2c,hold_slack_ns,0.069352
pienzara_c2c,max_delays_ns,60
pienzara_c2c,period_ns,6.66665
pienzara_c2c,power_mw,333.231
pienzara_c2c,setup_slack_ns,0.521298
pienzara_c2c,synth_cells,13386
pienzara_c2c,timed_endpoints,23658
pienzara_c2c,wire_length_um,2.27067e+06
pienzara_c2c_eco1,bench_line_rate_khz,288.46
pienzara_c2c_eco1,bench_pixels_per_cycle,8
pienzara_c2c_eco1,cell_area_um2,478688
pienzara_c2c_eco1,core_area_um2,6.98631e+06
pienzara_c2c_eco1,die_area_um2,7.02649e+06
pienzara_c2c_eco1,die_aspect,3.49697
pienzara_c2c_eco1,excepted_endpoints,2316
pienzara_c2c_eco1,exceptions,8
pienzara_c2c_eco1,hold_slack_ns,0.069563
pienzara_c2c_eco1,max_delays_ns,60
pienzara_c2c_eco1,period_ns,6.66665
pienzara_c2c_eco1,power_mw,333.232
pienzara_c2c_eco1,setup_slack_ns,0.521298
pienzara_c2c_eco1,synth_cells,13352
pienzara_c2c_eco1,timed_endpoints,23850
pienzara_c2c_eco1,wire_length_um,2.27281e+06
pienzara_c2c_eco2,bench_line_rate_khz,288.46
pienzara_c2c_eco2,bench_pixels_per_cycle,8
pienzara_c2c_eco2,cell_area_um2,478688
pienzara_c2c_eco2,core_area_um2,6.98631e+06
pienzara_c2c_eco2,die_area_um2,7.02649e+06
pienzara_c2c_eco2,die_aspect,3.49697
pienzara_c2c_eco2,excepted_endpoints,2316
pienzara_c2c_eco2,exceptions,8
pienzara_c2c_eco2,hold_slack_ns,0.069654
pienzara_c2c_eco2,max_delays_ns,60
pienzara_c2c_eco2,period_ns,6.66665
pienzara_c2c_eco2,power_mw,333.233
pienzara_c2c_eco2,setup_slack_ns,0.521298
pienzara_c2c_eco2,synth_cells,13405
pienzara_c2c_eco2,timed_endpoints,23850
pienzara_c2c_eco2,wire_length_um,2.27779e+06
