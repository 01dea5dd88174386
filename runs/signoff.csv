name,figure,value
wmf_tile,bench_cycles,1500
wmf_tile,cell_area_um2,3669.12
wmf_tile,core_area_um2,5065.44
wmf_tile,die_area_um2,5220.34
wmf_tile,excepted_endpoints,0
wmf_tile,exceptions,4
wmf_tile,hold_slack_ns,0.004316
wmf_tile,period_ns,0.667
wmf_tile,power_mw,11.0997
wmf_tile,setup_slack_ns,0.007607
wmf_tile,synth_cells,23431
wmf_tile,timed_endpoints,17502
wmf_tile,wire_length_um,107709
wmf_top,bench_cycles,75690
wmf_top,bench_mpx_per_s,719.2
wmf_top,cell_area_um2,2999.15
wmf_top,core_area_um2,196970
wmf_top,die_area_um2,198945
wmf_top,excepted_endpoints,128
wmf_top,exceptions,11
wmf_top,hold_slack_ns,0.005838
wmf_top,max_delays_ns,10.667
wmf_top,period_ns,0.667
wmf_top,power_mw,210.481
wmf_top,setup_slack_ns,0.009913
wmf_top,synth_cells,9379
wmf_top,timed_endpoints,19531
wmf_top,wire_length_um,353892
