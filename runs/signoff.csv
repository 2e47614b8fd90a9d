name,figure,value
roi_preselector,bench_hits_per_kcycle,3937
roi_preselector,bench_latency_cycles,11
roi_preselector,cell_area_um2,988210
roi_preselector,core_area_um2,5.15594e+06
roi_preselector,die_area_um2,5.25658e+06
roi_preselector,excepted_endpoints,23595
roi_preselector,exceptions,17
roi_preselector,hold_slack_ns,0.076816
roi_preselector,max_delays_ns,13.333
roi_preselector,period_ns,13.333
roi_preselector,power_mw,156.702
roi_preselector,setup_slack_ns,-0.414191
roi_preselector,synth_cells,63084
roi_preselector,timed_endpoints,46926
roi_preselector,wire_length_um,4.58637e+06
