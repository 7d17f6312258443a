name,figure,value
lfsu_part,bench_cycles_per_spectrum,260
lfsu_part,cell_area_um2,308067
lfsu_part,core_area_um2,1.68157e+06
lfsu_part,die_area_um2,1.77867e+06
lfsu_part,excepted_endpoints,10
lfsu_part,exceptions,6
lfsu_part,hold_slack_ns,0.043281
lfsu_part,max_delays_ns,8.5
lfsu_part,period_ns,8.5
lfsu_part,power_mw,29.9113
lfsu_part,setup_slack_ns,0.134413
lfsu_part,synth_cells,13063
lfsu_part,timed_endpoints,8670
lfsu_part,wire_length_um,838011
lfsu_top,bench_cycles_per_spectrum,260
lfsu_top,cell_area_um2,460526
lfsu_top,core_area_um2,9.10287e+06
lfsu_top,die_area_um2,9.24359e+06
lfsu_top,excepted_endpoints,360
lfsu_top,exceptions,14
lfsu_top,hold_slack_ns,0.059427
lfsu_top,max_delays_ns,48.5
lfsu_top,period_ns,8.5
lfsu_top,power_mw,157.994
lfsu_top,setup_slack_ns,0.143153
lfsu_top,synth_cells,13346
lfsu_top,timed_endpoints,16870
lfsu_top,wire_length_um,3.29516e+06
