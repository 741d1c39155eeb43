name,figure,value
fit_tile,bench_iteration_cycles,383
fit_tile,cell_area_um2,968975
fit_tile,core_area_um2,1.68529e+06
fit_tile,die_area_um2,1.74303e+06
fit_tile,excepted_endpoints,872
fit_tile,exceptions,8
fit_tile,hold_slack_ns,0.101966
fit_tile,max_delays_ns,6
fit_tile,period_ns,7.52
fit_tile,power_mw,72.2397
fit_tile,setup_slack_ns,-0.057892
fit_tile,synth_cells,58429
fit_tile,timed_endpoints,23445
fit_tile,wire_length_um,2.61762e+06
