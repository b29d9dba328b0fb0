name,figure,value
c2c_strip,bench_flag_latency_cycles,11
c2c_strip,cell_area_um2,622054
c2c_strip,core_area_um2,1.34229e+06
c2c_strip,die_area_um2,1.39246e+06
c2c_strip,excepted_endpoints,0
c2c_strip,exceptions,4
c2c_strip,hold_slack_ns,0.088378
c2c_strip,layout_cells,40474
c2c_strip,period_ns,6.6667
c2c_strip,power_mw,58.163
c2c_strip,setup_slack_ns,0.203122
c2c_strip,synth_cells,31109
c2c_strip,timed_endpoints,18990
c2c_strip,wire_length_um,3.05821e+06
pienzara_c2c,bench_line_rate_khz,288.46
pienzara_c2c,bench_pixels_per_cycle,8
pienzara_c2c,cell_area_um2,480359
pienzara_c2c,core_area_um2,6.98631e+06
pienzara_c2c,die_area_um2,7.02649e+06
pienzara_c2c,die_aspect,3.49697
pienzara_c2c,excepted_endpoints,2124
pienzara_c2c,exceptions,8
pienzara_c2c,hold_slack_ns,0.065115
pienzara_c2c,max_delays_ns,60
pienzara_c2c,period_ns,6.66665
pienzara_c2c,power_mw,260.541
pienzara_c2c,setup_slack_ns,0.452136
pienzara_c2c,synth_cells,13477
pienzara_c2c,timed_endpoints,23658
pienzara_c2c,wire_length_um,2.2231e+06
pienzara_c2c_eco1,bench_line_rate_khz,288.46
pienzara_c2c_eco1,bench_pixels_per_cycle,8
pienzara_c2c_eco1,cell_area_um2,479800
pienzara_c2c_eco1,core_area_um2,6.98631e+06
pienzara_c2c_eco1,die_area_um2,7.02649e+06
pienzara_c2c_eco1,die_aspect,3.49697
pienzara_c2c_eco1,excepted_endpoints,2316
pienzara_c2c_eco1,exceptions,8
pienzara_c2c_eco1,hold_slack_ns,0.065117
pienzara_c2c_eco1,max_delays_ns,60
pienzara_c2c_eco1,period_ns,6.66665
pienzara_c2c_eco1,power_mw,260.542
pienzara_c2c_eco1,setup_slack_ns,0.452148
pienzara_c2c_eco1,synth_cells,13365
pienzara_c2c_eco1,timed_endpoints,23850
pienzara_c2c_eco1,wire_length_um,2.22526e+06
pienzara_c2c_eco2,bench_line_rate_khz,288.46
pienzara_c2c_eco2,bench_pixels_per_cycle,8
pienzara_c2c_eco2,cell_area_um2,479800
pienzara_c2c_eco2,core_area_um2,6.98631e+06
pienzara_c2c_eco2,die_area_um2,7.02649e+06
pienzara_c2c_eco2,die_aspect,3.49697
pienzara_c2c_eco2,excepted_endpoints,2316
pienzara_c2c_eco2,exceptions,8
pienzara_c2c_eco2,hold_slack_ns,0.065766
pienzara_c2c_eco2,max_delays_ns,60
pienzara_c2c_eco2,period_ns,6.66665
pienzara_c2c_eco2,power_mw,260.545
pienzara_c2c_eco2,setup_slack_ns,0.103958
pienzara_c2c_eco2,synth_cells,13405
pienzara_c2c_eco2,timed_endpoints,23850
pienzara_c2c_eco2,wire_length_um,2.23064e+06
