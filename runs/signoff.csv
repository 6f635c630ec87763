name,figure,value
kpm_tile,cell_area_um2,5845.82
kpm_tile,core_area_um2,8722.11
kpm_tile,die_area_um2,9127.08
kpm_tile,excepted_endpoints,0
kpm_tile,exceptions,4
kpm_tile,hold_slack_ns,0.005663
kpm_tile,period_ns,1
kpm_tile,power_mw,16.5347
kpm_tile,setup_slack_ns,0.003582
kpm_tile,synth_cells,44653
kpm_tile,timed_endpoints,14178
kpm_tile,wire_length_um,177610
kpm_top,bench_frame_cycles,1.21858e+06
kpm_top,cell_area_um2,14985.3
kpm_top,core_area_um2,260374
kpm_top,die_area_um2,262408
kpm_top,excepted_endpoints,4008
kpm_top,exceptions,26
kpm_top,hold_slack_ns,0.004322
kpm_top,max_delays_ns,1
kpm_top,multicycles,5
kpm_top,period_ns,1
kpm_top,power_mw,312.731
kpm_top,setup_slack_ns,0.009301
kpm_top,synth_cells,92685
kpm_top,timed_endpoints,67468
kpm_top,wire_length_um,2.39318e+06
