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
