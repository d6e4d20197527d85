name,figure,value
cdm_chip,bench_slot_cycles,60.48
cdm_chip,bench_workload_end_ns,358823
cdm_chip,bench_workload_start_ns,205223
cdm_chip,cell_area_um2,2.05916e+06
cdm_chip,core_area_um2,6.45241e+06
cdm_chip,die_area_um2,1.06668e+07
cdm_chip,excepted_endpoints,6882
cdm_chip,exceptions,16
cdm_chip,hold_slack_ns,0.06345
cdm_chip,max_delays_ns,43
cdm_chip,multicycles,6
cdm_chip,period_ns,8.695
cdm_chip,power_mw,95.8873
cdm_chip,setup_slack_ns,0.046112
cdm_chip,synth_cells,89063
cdm_chip,timed_endpoints,117802
cdm_chip,wire_length_um,7.21266e+06
