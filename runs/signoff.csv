name,figure,value
sam_port,bench_bursts_per_cycle,8.0007
sam_port,bench_first_burst_cycles,10
sam_port,bench_idle_end_ns,5562.72
sam_port,bench_idle_start_ns,4599.14
sam_port,bench_load_end_ns,4473.04
sam_port,bench_load_start_ns,614.944
sam_port,bench_port_rate,1
sam_port,cell_area_um2,3852.09
sam_port,core_area_um2,6298.56
sam_port,die_area_um2,6653.15
sam_port,excepted_endpoints,233
sam_port,exceptions,12
sam_port,hold_slack_ns,0.00231
sam_port,max_delays_ns,0.941
sam_port,period_ns,0.941
sam_port,power_mw,7.42855
sam_port,setup_slack_ns,0.007552
sam_port,synth_cells,21653
sam_port,timed_endpoints,24958
sam_port,wire_length_um,165959
sam_top,bench_bursts_per_cycle,8.0007
sam_top,bench_first_burst_cycles,10
sam_top,bench_idle_end_ns,5562.72
sam_top,bench_idle_start_ns,4599.14
sam_top,bench_load_end_ns,4473.04
sam_top,bench_load_start_ns,614.944
sam_top,bench_port_rate,1
sam_top,cell_area_um2,3529.61
sam_top,core_area_um2,103612
sam_top,die_area_um2,103859
sam_top,die_aspect_ratio,2
sam_top,excepted_endpoints,1115
sam_top,exceptions,12
sam_top,hold_slack_ns,-0.097242
sam_top,max_delays_ns,0.941
sam_top,period_ns,0.941
sam_top,power_mw,194.387
sam_top,setup_slack_ns,-0.135251
sam_top,synth_cells,20105
sam_top,timed_endpoints,17011
sam_top,wire_length_um,994356
