name,figure,value
prach_detector,bench_latency_cycles,79836
prach_detector,cell_area_um2,1.08035e+06
prach_detector,core_area_um2,4.39975e+06
prach_detector,die_area_um2,4.49301e+06
prach_detector,excepted_endpoints,3008
prach_detector,exceptions,12
prach_detector,hold_slack_ns,0.091466
prach_detector,max_delays_ns,48.51
prach_detector,period_ns,8.51
prach_detector,power_mw,66.6366
prach_detector,setup_slack_ns,1.06868
prach_detector,synth_cells,42579
prach_detector,timed_endpoints,45376
prach_detector,wire_length_um,5.00409e+06
prach_detector_eco,bench_latency_cycles,79836
prach_detector_eco,cell_area_um2,1.0818e+06
prach_detector_eco,core_area_um2,4.39975e+06
prach_detector_eco,die_area_um2,4.49301e+06
prach_detector_eco,eco_changed_cells,460
prach_detector_eco,excepted_endpoints,3008
prach_detector_eco,exceptions,12
prach_detector_eco,hold_slack_ns,0.08238
prach_detector_eco,max_delays_ns,48.51
prach_detector_eco,period_ns,8.51
prach_detector_eco,power_mw,67.5428
prach_detector_eco,setup_slack_ns,0.478226
prach_detector_eco,synth_cells,42579
prach_detector_eco,timed_endpoints,45376
prach_detector_eco,wire_length_um,4.99554e+06
prach_detector_eco2,bench_latency_cycles,79836
prach_detector_eco2,cell_area_um2,1.09483e+06
prach_detector_eco2,core_area_um2,4.39975e+06
prach_detector_eco2,die_area_um2,4.49301e+06
prach_detector_eco2,eco_changed_cells,592
prach_detector_eco2,excepted_endpoints,3066
prach_detector_eco2,exceptions,12
prach_detector_eco2,hold_slack_ns,0.098998
prach_detector_eco2,max_delays_ns,48.51
prach_detector_eco2,period_ns,8.51
prach_detector_eco2,power_mw,67.2641
prach_detector_eco2,setup_slack_ns,0.434509
prach_detector_eco2,synth_cells,42716
prach_detector_eco2,timed_endpoints,45558
prach_detector_eco2,wire_length_um,5.08388e+06
prach_detector_eco3,bench_latency_cycles,79836
prach_detector_eco3,cell_area_um2,1.12429e+06
prach_detector_eco3,core_area_um2,4.39975e+06
prach_detector_eco3,die_area_um2,4.49301e+06
prach_detector_eco3,eco_changed_cells,0
prach_detector_eco3,eco_rerouted_nets,43
prach_detector_eco3,excepted_endpoints,3072
prach_detector_eco3,exceptions,12
prach_detector_eco3,hold_slack_ns,0.099263
prach_detector_eco3,max_delays_ns,48.51
prach_detector_eco3,period_ns,8.51
prach_detector_eco3,power_mw,67.2779
prach_detector_eco3,setup_slack_ns,0.435119
prach_detector_eco3,synth_cells,42713
prach_detector_eco3,timed_endpoints,45564
prach_detector_eco3,wire_length_um,5.10521e+06
prach_detector_lp,bench_latency_cycles,79836
prach_detector_lp,cell_area_um2,1.10679e+06
prach_detector_lp,core_area_um2,4.39975e+06
prach_detector_lp,die_area_um2,4.49301e+06
prach_detector_lp,excepted_endpoints,3228
prach_detector_lp,exceptions,12
prach_detector_lp,hold_slack_ns,0.088542
prach_detector_lp,max_delays_ns,48.51
prach_detector_lp,period_ns,8.51
prach_detector_lp,power_mw,45.0662
prach_detector_lp,setup_slack_ns,0.260191
prach_detector_lp,synth_cells,42771
prach_detector_lp,timed_endpoints,46608
prach_detector_lp,wire_length_um,4.82164e+06
prach_detector_spares,bench_latency_cycles,79836
prach_detector_spares,cell_area_um2,1.12429e+06
prach_detector_spares,core_area_um2,4.39975e+06
prach_detector_spares,die_area_um2,4.49301e+06
prach_detector_spares,eco_changed_cells,1806
prach_detector_spares,excepted_endpoints,3066
prach_detector_spares,exceptions,12
prach_detector_spares,hold_slack_ns,0.098998
prach_detector_spares,max_delays_ns,48.51
prach_detector_spares,period_ns,8.51
prach_detector_spares,power_mw,67.271
prach_detector_spares,setup_slack_ns,0.432669
prach_detector_spares,synth_cells,42716
prach_detector_spares,timed_endpoints,45558
prach_detector_spares,wire_length_um,5.10293e+06
