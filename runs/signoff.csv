name,figure,value
banburyn,bench_bd_to_pixel_cycles,7
banburyn,bench_line_cycles,30720
banburyn,bench_mark_to_coeff_cycles,1817
banburyn,bench_power_from_ns,1.97135e+06
banburyn,bench_power_to_ns,2.48742e+06
banburyn,cell_area_um2,1.3222e+06
banburyn,core_area_um2,5.26519e+06
banburyn,die_area_um2,9.37876e+06
banburyn,excepted_endpoints,13770
banburyn,exceptions,20
banburyn,hold_slack_ns,0.10014
banburyn,max_delays_ns,48.33
banburyn,period_ns,8.33
banburyn,power_mw,104.475
banburyn,setup_slack_ns,0.200367
banburyn,synth_cells,67077
banburyn,timed_endpoints,91266
banburyn,wire_length_um,6.14211e+06
