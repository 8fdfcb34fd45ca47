name,figure,value
scanout_lockstep-base,bench_check_latency_cycles,14
scanout_lockstep-base,bench_pixels_per_cycle,2
scanout_lockstep-base,cell_area_um2,1.42918e+06
scanout_lockstep-base,core_area_um2,5.33725e+06
scanout_lockstep-base,die_area_um2,5.44365e+06
scanout_lockstep-base,excepted_endpoints,3554
scanout_lockstep-base,exceptions,16
scanout_lockstep-base,hold_slack_ns,0.053536
scanout_lockstep-base,max_delays_ns,8.4
scanout_lockstep-base,period_ns,8.417
scanout_lockstep-base,power_mw,82.1684
scanout_lockstep-base,setup_slack_ns,0.393999
scanout_lockstep-base,synth_cells,54007
scanout_lockstep-base,timed_endpoints,51127
scanout_lockstep-base,wire_length_um,4.28888e+06
