name,figure,value
mrc_fill,bench_pass_overhead_cycles,8
mrc_fill,cell_area_um2,376911
mrc_fill,core_area_um2,1.19738e+06
mrc_fill,die_area_um2,1.225e+06
mrc_fill,excepted_endpoints,0
mrc_fill,exceptions,3
mrc_fill,hold_slack_ns,0.093082
mrc_fill,period_ns,8.474
mrc_fill,power_mw,49.8553
mrc_fill,setup_slack_ns,0.064337
mrc_fill,synth_cells,20514
mrc_fill,timed_endpoints,16353
mrc_fill,wire_length_um,1.55196e+06
