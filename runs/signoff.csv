name,figure,value
kclock_resampler,bench_ksamples_per_cycle,1
kclock_resampler,cell_area_um2,442589
kclock_resampler,core_area_um2,4.46051e+06
kclock_resampler,die_area_um2,4.73039e+06
kclock_resampler,excepted_endpoints,12
kclock_resampler,exceptions,7
kclock_resampler,hold_slack_ns,0.052551
kclock_resampler,max_delays_ns,6.5
kclock_resampler,period_ns,12.5
kclock_resampler,power_mw,128.235
kclock_resampler,setup_slack_ns,0.415472
kclock_resampler,synth_cells,37331
kclock_resampler,timed_endpoints,18958
kclock_resampler,wire_length_um,2.29531e+06
