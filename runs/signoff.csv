name,figure,value
mlsd_tile,cell_area_um2,4594.23
mlsd_tile,core_area_um2,7850.31
mlsd_tile,die_area_um2,8265.89
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.007444
mlsd_tile,period_ns,1
mlsd_tile,power_mw,13.4284
mlsd_tile,setup_slack_ns,0.033543
mlsd_tile,synth_cells,24453
mlsd_tile,timed_endpoints,20058
mlsd_tile,wire_length_um,159181
