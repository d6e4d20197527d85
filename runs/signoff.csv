name,figure,value
cdm_chip,bench_slot_cycles,60.43
cdm_chip,bench_workload_end_ns,358823
cdm_chip,bench_workload_start_ns,205223
cdm_chip,cell_area_um2,2.23922e+06
cdm_chip,core_area_um2,6.45241e+06
cdm_chip,die_area_um2,1.06668e+07
cdm_chip,excepted_endpoints,7404
cdm_chip,exceptions,17
cdm_chip,hold_slack_ns,0.07699
cdm_chip,max_delays_ns,56.9
cdm_chip,multicycles,6
cdm_chip,period_ns,8.695
cdm_chip,power_mw,101.84
cdm_chip,setup_slack_ns,-0.07415
cdm_chip,synth_cells,98489
cdm_chip,timed_endpoints,125509
cdm_chip,wire_length_um,8.24724e+06
