name,figure,value
scanout_lockstep-base,bench_check_latency_cycles,14
scanout_lockstep-base,bench_pixels_per_cycle,2
scanout_lockstep-base,cell_area_um2,1.4009e+06
scanout_lockstep-base,core_area_um2,5.33725e+06
scanout_lockstep-base,die_area_um2,5.44365e+06
scanout_lockstep-base,excepted_endpoints,3546
scanout_lockstep-base,exceptions,16
scanout_lockstep-base,hold_slack_ns,0.052063
scanout_lockstep-base,max_delays_ns,8.4
scanout_lockstep-base,period_ns,8.417
scanout_lockstep-base,power_mw,65.3345
scanout_lockstep-base,setup_slack_ns,0.477225
scanout_lockstep-base,synth_cells,53141
scanout_lockstep-base,timed_endpoints,51901
scanout_lockstep-base,wire_length_um,4.25336e+06
scanout_lockstep-eco1,bench_check_latency_cycles,14
scanout_lockstep-eco1,bench_pixels_per_cycle,2
scanout_lockstep-eco1,cell_area_um2,1.40303e+06
scanout_lockstep-eco1,core_area_um2,5.33725e+06
scanout_lockstep-eco1,die_area_um2,5.44365e+06
scanout_lockstep-eco1,eco_cells_changed,128
scanout_lockstep-eco1,excepted_endpoints,3568
scanout_lockstep-eco1,exceptions,16
scanout_lockstep-eco1,hold_slack_ns,0.052068
scanout_lockstep-eco1,max_delays_ns,8.4
scanout_lockstep-eco1,period_ns,8.417
scanout_lockstep-eco1,power_mw,65.2519
scanout_lockstep-eco1,setup_slack_ns,0.477225
scanout_lockstep-eco1,synth_cells,53414
scanout_lockstep-eco1,timed_endpoints,51932
scanout_lockstep-eco1,wire_length_um,4.26486e+06
scanout_lockstep-eco12,bench_check_latency_cycles,14
scanout_lockstep-eco12,bench_pixels_per_cycle,2
scanout_lockstep-eco12,cell_area_um2,1.40418e+06
scanout_lockstep-eco12,core_area_um2,5.33725e+06
scanout_lockstep-eco12,die_area_um2,5.44365e+06
scanout_lockstep-eco12,eco_cells_changed,43
scanout_lockstep-eco12,excepted_endpoints,3574
scanout_lockstep-eco12,exceptions,16
scanout_lockstep-eco12,hold_slack_ns,0.052064
scanout_lockstep-eco12,max_delays_ns,8.4
scanout_lockstep-eco12,period_ns,8.417
scanout_lockstep-eco12,power_mw,65.2786
scanout_lockstep-eco12,setup_slack_ns,0.475215
scanout_lockstep-eco12,synth_cells,53431
scanout_lockstep-eco12,timed_endpoints,51950
scanout_lockstep-eco12,wire_length_um,4.27724e+06
scanout_lockstep-eco2,bench_check_latency_cycles,14
scanout_lockstep-eco2,bench_pixels_per_cycle,2
scanout_lockstep-eco2,cell_area_um2,1.40213e+06
scanout_lockstep-eco2,core_area_um2,5.33725e+06
scanout_lockstep-eco2,die_area_um2,5.44365e+06
scanout_lockstep-eco2,eco_cells_changed,46
scanout_lockstep-eco2,excepted_endpoints,3566
scanout_lockstep-eco2,exceptions,16
scanout_lockstep-eco2,hold_slack_ns,0.052075
scanout_lockstep-eco2,max_delays_ns,8.4
scanout_lockstep-eco2,period_ns,8.417
scanout_lockstep-eco2,power_mw,65.3564
scanout_lockstep-eco2,setup_slack_ns,0.477765
scanout_lockstep-eco2,synth_cells,53158
scanout_lockstep-eco2,timed_endpoints,51926
scanout_lockstep-eco2,wire_length_um,4.26577e+06
