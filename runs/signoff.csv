name,figure,value
c2c_strip,bench_flag_latency_cycles,11
c2c_strip,cell_area_um2,592173
c2c_strip,core_area_um2,1.34229e+06
c2c_strip,die_area_um2,1.39246e+06
c2c_strip,excepted_endpoints,0
c2c_strip,exceptions,4
c2c_strip,hold_slack_ns,0.058103
c2c_strip,period_ns,6.6667
c2c_strip,power_mw,79.8398
c2c_strip,setup_slack_ns,0.068678
c2c_strip,synth_cells,33812
c2c_strip,timed_endpoints,18322
c2c_strip,wire_length_um,2.79841e+06
