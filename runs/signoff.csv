name,figure,value
finial_cmv,bench_lanes,4
finial_cmv,bench_verify_cycles,6242
finial_cmv,bench_verify_passes,3
finial_cmv,cell_area_um2,639568
finial_cmv,channels_before_last_pass,8
finial_cmv,core_area_um2,6.56476e+06
finial_cmv,cycles_per_pass,2080.67
finial_cmv,die_area_um2,6.70642e+06
finial_cmv,excepted_endpoints,1592
finial_cmv,exceptions,18
finial_cmv,hold_slack_ns,0.054838
finial_cmv,max_delays_ns,13.333
finial_cmv,period_ns,13.333
finial_cmv,power_mw,95.3652
finial_cmv,setup_slack_ns,0.309853
finial_cmv,synth_cells,80031
finial_cmv,timed_endpoints,31925
finial_cmv,wire_length_um,3.21914e+06
