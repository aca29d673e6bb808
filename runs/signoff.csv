name,figure,value
cps_tile,bench_color_cycles,46739
cps_tile,bench_cycles,242100
cps_tile,bench_vcycle_cycles,38497
cps_tile,bench_workload_end_ns,140370
cps_tile,bench_workload_start_ns,132
cps_tile,cell_area_um2,8671.41
cps_tile,core_area_um2,26561.2
cps_tile,die_area_um2,26951.9
cps_tile,excepted_endpoints,0
cps_tile,exceptions,2
cps_tile,hold_slack_ns,0.010696
cps_tile,period_ns,1
cps_tile,power_mw,30.9707
cps_tile,setup_slack_ns,0.020813
cps_tile,synth_cells,41264
cps_tile,timed_endpoints,50166
cps_tile,wire_length_um,387109
cps_top,bench_color_cycles,46739
cps_top,bench_cycles,242100
cps_top,bench_vcycle_cycles,38497
cps_top,bench_workload_end_ns,140370
cps_top,bench_workload_start_ns,132
cps_top,cell_area_um2,8944.39
cps_top,core_area_um2,199087
cps_top,die_area_um2,201357
cps_top,excepted_endpoints,358
cps_top,exceptions,17
cps_top,frame_cycles,1.87258e+06
cps_top,hold_slack_ns,0.009784
cps_top,max_delays_ns,11
cps_top,period_ns,1
cps_top,power_mw,166.851
cps_top,setup_slack_ns,0.011957
cps_top,synth_cells,42116
cps_top,timed_endpoints,51702
cps_top,wire_length_um,846100
cps_top_eco,bench_color_cycles,46739
cps_top_eco,bench_cycles,242100
cps_top_eco,bench_vcycle_cycles,38497
cps_top_eco,bench_workload_end_ns,140370
cps_top_eco,bench_workload_start_ns,132
cps_top_eco,cell_area_um2,9377.67
cps_top_eco,core_area_um2,199087
cps_top_eco,die_area_um2,201357
cps_top_eco,excepted_endpoints,358
cps_top_eco,exceptions,17
cps_top_eco,frame_cycles,1.87258e+06
cps_top_eco,hold_slack_ns,0.012514
cps_top_eco,max_delays_ns,11
cps_top_eco,period_ns,1
cps_top_eco,power_mw,287.45
cps_top_eco,setup_slack_ns,0.020463
cps_top_eco,synth_cells,51618
cps_top_eco,timed_endpoints,50530
cps_top_eco,wire_length_um,828562
