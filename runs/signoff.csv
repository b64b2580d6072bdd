name,figure,value
mlsd_tile,cell_area_um2,4463.9
mlsd_tile,core_area_um2,7732.18
mlsd_tile,die_area_um2,8167.44
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,1
mlsd_tile,hold_slack_ns,0.008721
mlsd_tile,period_ns,1
mlsd_tile,power_mw,12.7695
mlsd_tile,setup_slack_ns,0.037786
mlsd_tile,synth_cells,24453
mlsd_tile,timed_endpoints,25739
mlsd_tile,wire_length_um,164245
mlsd_tile_1100,cell_area_um2,4609.58
mlsd_tile_1100,core_area_um2,7732.18
mlsd_tile_1100,die_area_um2,8167.44
mlsd_tile_1100,excepted_endpoints,0
mlsd_tile_1100,exceptions,1
mlsd_tile_1100,hold_slack_ns,0.010815
mlsd_tile_1100,period_ns,0.908
mlsd_tile_1100,power_mw,14.4321
mlsd_tile_1100,setup_slack_ns,0.030026
mlsd_tile_1100,synth_cells,24677
mlsd_tile_1100,timed_endpoints,25703
mlsd_tile_1100,wire_length_um,166145
pam4_mlsd,bench_exit_cycles,7
pam4_mlsd,bench_latency_cycles,26
pam4_mlsd,bench_symbols_per_cycle,32
pam4_mlsd,cell_area_um2,5247.94
pam4_mlsd,core_area_um2,96190.8
pam4_mlsd,die_area_um2,97781.6
pam4_mlsd,excepted_endpoints,1424
pam4_mlsd,exceptions,22
pam4_mlsd,hold_slack_ns,0.008787
pam4_mlsd,max_delays_ns,1
pam4_mlsd,period_ns,1
pam4_mlsd,power_mw,155.568
pam4_mlsd,setup_slack_ns,0.052509
pam4_mlsd,synth_cells,23785
pam4_mlsd,timed_endpoints,47612
pam4_mlsd,wire_length_um,523566
pam4_mlsd_1100,bench_exit_cycles,7
pam4_mlsd_1100,bench_latency_cycles,26
pam4_mlsd_1100,bench_symbols_per_cycle,32
pam4_mlsd_1100,cell_area_um2,5297.53
pam4_mlsd_1100,core_area_um2,96190.8
pam4_mlsd_1100,die_area_um2,97781.6
pam4_mlsd_1100,excepted_endpoints,1424
pam4_mlsd_1100,exceptions,22
pam4_mlsd_1100,hold_slack_ns,0.009776
pam4_mlsd_1100,max_delays_ns,0.908
pam4_mlsd_1100,period_ns,0.908
pam4_mlsd_1100,power_mw,174.37
pam4_mlsd_1100,setup_slack_ns,0.075668
pam4_mlsd_1100,synth_cells,23816
pam4_mlsd_1100,timed_endpoints,47612
pam4_mlsd_1100,wire_length_um,534206
pam4_mlsd_eco,bench_exit_cycles,7
pam4_mlsd_eco,bench_latency_cycles,26
pam4_mlsd_eco,bench_symbols_per_cycle,32
pam4_mlsd_eco,cell_area_um2,5076.62
pam4_mlsd_eco,core_area_um2,96190.8
pam4_mlsd_eco,die_area_um2,97781.6
pam4_mlsd_eco,excepted_endpoints,1424
pam4_mlsd_eco,exceptions,22
pam4_mlsd_eco,hold_slack_ns,0.010621
pam4_mlsd_eco,max_delays_ns,1
pam4_mlsd_eco,period_ns,1
pam4_mlsd_eco,power_mw,155.182
pam4_mlsd_eco,setup_slack_ns,0.041408
pam4_mlsd_eco,synth_cells,24265
pam4_mlsd_eco,timed_endpoints,47692
pam4_mlsd_eco,wire_length_um,533797
pam4_mlsd_metal,bench_exit_cycles,7
pam4_mlsd_metal,bench_latency_cycles,26
pam4_mlsd_metal,bench_symbols_per_cycle,32
pam4_mlsd_metal,cell_area_um2,5076.62
pam4_mlsd_metal,core_area_um2,96190.8
pam4_mlsd_metal,die_area_um2,97781.6
pam4_mlsd_metal,excepted_endpoints,1424
pam4_mlsd_metal,exceptions,22
pam4_mlsd_metal,hold_slack_ns,0.008465
pam4_mlsd_metal,max_delays_ns,1
pam4_mlsd_metal,period_ns,1
pam4_mlsd_metal,power_mw,155.128
pam4_mlsd_metal,setup_slack_ns,0.032909
pam4_mlsd_metal,synth_cells,24265
pam4_mlsd_metal,timed_endpoints,47692
pam4_mlsd_metal,wire_length_um,532924
