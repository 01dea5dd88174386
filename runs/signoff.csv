name,figure,value
wmf_tile,bench_cycles,1500
wmf_tile,cell_area_um2,4142.72
wmf_tile,core_area_um2,5707.2
wmf_tile,die_area_um2,5871.54
wmf_tile,excepted_endpoints,0
wmf_tile,exceptions,4
wmf_tile,hold_slack_ns,0.006213
wmf_tile,period_ns,0.667
wmf_tile,power_mw,15.5092
wmf_tile,setup_slack_ns,0.015268
wmf_tile,synth_cells,23239
wmf_tile,timed_endpoints,25140
wmf_tile,wire_length_um,108629
