name,figure,value
idg_tile,cell_area_um2,2895.81
idg_tile,core_area_um2,4192.04
idg_tile,die_area_um2,4480.43
idg_tile,excepted_endpoints,0
idg_tile,exceptions,1
idg_tile,hold_slack_ns,0.002896
idg_tile,period_ns,0.889
idg_tile,power_mw,13.1145
idg_tile,setup_slack_ns,0.004546
idg_tile,synth_cells,17346
idg_tile,timed_endpoints,12581
idg_tile,wire_length_um,78108.4
idg_top,bench_subgrid_cycles,16384
idg_top,cell_area_um2,3461.15
idg_top,core_area_um2,79642.9
idg_top,die_area_um2,82122.2
idg_top,excepted_endpoints,8
idg_top,exceptions,9
idg_top,hold_slack_ns,0.002247
idg_top,max_delays_ns,0.889
idg_top,period_ns,0.889
idg_top,power_mw,172.982
idg_top,setup_slack_ns,0.004437
idg_top,synth_cells,18795
idg_top,timed_endpoints,19885
idg_top,wire_length_um,294787
