name,figure,value
bullace_acq,bench_latency_cycles,708
bullace_acq,bench_sample_rate_msps,499.2
bullace_acq,cell_area_um2,1.21794e+06
bullace_acq,core_area_um2,3.45043e+06
bullace_acq,die_area_um2,3.67202e+06
bullace_acq,die_aspect_ratio,1.50118
bullace_acq,excepted_endpoints,3802
bullace_acq,exceptions,10
bullace_acq,hold_slack_ns,0.134797
bullace_acq,max_delays_ns,70.016
bullace_acq,period_ns,10.016
bullace_acq,power_mw,189.438
bullace_acq,setup_slack_ns,0
bullace_acq,synth_cells,91237
bullace_acq,timed_endpoints,90308
bullace_acq,wire_length_um,4.52683e+06
bullace_acq_eco,bench_latency_cycles,708
bullace_acq_eco,bench_sample_rate_msps,499.2
bullace_acq_eco,cell_area_um2,1.23239e+06
bullace_acq_eco,core_area_um2,3.45043e+06
bullace_acq_eco,die_area_um2,3.67202e+06
bullace_acq_eco,die_aspect_ratio,1.50118
bullace_acq_eco,excepted_endpoints,3802
bullace_acq_eco,exceptions,10
bullace_acq_eco,hold_slack_ns,0.154094
bullace_acq_eco,max_delays_ns,70.016
bullace_acq_eco,period_ns,10.016
bullace_acq_eco,power_mw,194.85
bullace_acq_eco,setup_slack_ns,0
bullace_acq_eco,synth_cells,91237
bullace_acq_eco,timed_endpoints,90308
bullace_acq_eco,wire_length_um,4.56235e+06
bullace_acq_l12,bench_latency_cycles,712
bullace_acq_l12,bench_sample_rate_msps,499.2
bullace_acq_l12,cell_area_um2,1.81444e+06
bullace_acq_l12,core_area_um2,6.63277e+06
bullace_acq_l12,die_area_um2,6.92902e+06
bullace_acq_l12,die_aspect_ratio,1.50065
bullace_acq_l12,excepted_endpoints,4568
bullace_acq_l12,exceptions,10
bullace_acq_l12,hold_slack_ns,0.114309
bullace_acq_l12,max_delays_ns,70.016
bullace_acq_l12,period_ns,10.016
bullace_acq_l12,power_mw,370.308
bullace_acq_l12,setup_slack_ns,0
bullace_acq_l12,synth_cells,126503
bullace_acq_l12,timed_endpoints,123880
bullace_acq_l12,wire_length_um,8.59286e+06
