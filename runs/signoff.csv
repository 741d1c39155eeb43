name,figure,value
fit_tile,bench_iteration_cycles,383
fit_tile,cell_area_um2,959685
fit_tile,core_area_um2,1.66928e+06
fit_tile,die_area_um2,1.72675e+06
fit_tile,excepted_endpoints,896
fit_tile,exceptions,8
fit_tile,hold_slack_ns,0.103875
fit_tile,max_delays_ns,6
fit_tile,period_ns,7.52
fit_tile,power_mw,65.1785
fit_tile,setup_slack_ns,0.154952
fit_tile,synth_cells,57958
fit_tile,timed_endpoints,23457
fit_tile,wire_length_um,2.70166e+06
localizer,bench_fit_iterations_max,5
localizer,bench_fit_iterations_min,5
localizer,bench_input_stall_cycles,0
localizer,bench_iteration_cycles,386
localizer,bench_rated_end_ns,1.10897e+06
localizer,bench_rated_lines,256
localizer,bench_rated_spots_dropped,15
localizer,bench_rated_start_ns,123317
localizer,bench_spot_cycles,2130
localizer,bench_spots,293
localizer,bench_spots_dropped,15
localizer,cell_area_um2,1.0192e+06
localizer,core_area_um2,1.35468e+07
localizer,die_area_um2,1.37103e+07
localizer,excepted_endpoints,2416
localizer,exceptions,24
localizer,hold_slack_ns,0.050846
localizer,max_delays_ns,6
localizer,period_ns,7.52
localizer,power_mw,396.951
localizer,setup_slack_ns,0.09491
localizer,synth_cells,44346
localizer,timed_endpoints,34730
localizer,wire_length_um,5.41227e+06
