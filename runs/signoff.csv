name,figure,value
roi_preselector,bench_hits_per_kcycle,3937
roi_preselector,bench_latency_cycles,11
roi_preselector,cell_area_um2,826891
roi_preselector,core_area_um2,5.15594e+06
roi_preselector,die_area_um2,5.25658e+06
roi_preselector,excepted_endpoints,21126
roi_preselector,exceptions,15
roi_preselector,hold_slack_ns,0.024828
roi_preselector,max_delays_ns,13.333
roi_preselector,period_ns,13.333
roi_preselector,power_mw,144.824
roi_preselector,setup_slack_ns,-0.458575
roi_preselector,synth_cells,52461
roi_preselector,timed_endpoints,41397
roi_preselector,wire_length_um,3.9838e+06
