name,figure,value
idg_tile,cell_area_um2,2901.14
idg_tile,core_area_um2,4192.04
idg_tile,die_area_um2,4480.43
idg_tile,excepted_endpoints,0
idg_tile,exceptions,1
idg_tile,hold_slack_ns,0.002384
idg_tile,period_ns,0.889
idg_tile,power_mw,16.1081
idg_tile,setup_slack_ns,0.010396
idg_tile,synth_cells,17346
idg_tile,timed_endpoints,12581
idg_tile,wire_length_um,77819.3
