name,figure,value
prach_detector,bench_latency_cycles,79836
prach_detector,cell_area_um2,1.08673e+06
prach_detector,core_area_um2,4.39975e+06
prach_detector,die_area_um2,4.49301e+06
prach_detector,excepted_endpoints,2938
prach_detector,exceptions,12
prach_detector,hold_slack_ns,0.085593
prach_detector,max_delays_ns,48.51
prach_detector,period_ns,8.51
prach_detector,power_mw,44.8238
prach_detector,setup_slack_ns,0.381518
prach_detector,synth_cells,43795
prach_detector,timed_endpoints,45166
prach_detector,wire_length_um,4.84713e+06
