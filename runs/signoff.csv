name,figure,value
mrc_chip,bench_fill_cycles,2160
mrc_chip,bench_stall_cycles,0
mrc_chip,cell_area_um2,296221
mrc_chip,core_area_um2,3.00155e+06
mrc_chip,die_area_um2,6.02702e+06
mrc_chip,excepted_endpoints,476
mrc_chip,exceptions,32
mrc_chip,hold_slack_ns,0.066982
mrc_chip,max_delays_ns,28.474
mrc_chip,period_ns,8.474
mrc_chip,power_mw,107.723
mrc_chip,setup_slack_ns,0
mrc_chip,synth_cells,11481
mrc_chip,timed_endpoints,13112
mrc_chip,wire_length_um,787888
mrc_chip-rev1,bench_fill_cycles,2160
mrc_chip-rev1,bench_stall_cycles,0
mrc_chip-rev1,cell_area_um2,296221
mrc_chip-rev1,core_area_um2,3.00155e+06
mrc_chip-rev1,die_area_um2,6.02702e+06
mrc_chip-rev1,excepted_endpoints,476
mrc_chip-rev1,exceptions,32
mrc_chip-rev1,hold_slack_ns,0.066982
mrc_chip-rev1,max_delays_ns,28.474
mrc_chip-rev1,period_ns,8.474
mrc_chip-rev1,power_mw,107.75
mrc_chip-rev1,setup_slack_ns,0
mrc_chip-rev1,synth_cells,11426
mrc_chip-rev1,timed_endpoints,13118
mrc_chip-rev1,wire_length_um,797130
mrc_chip-rev2,bench_fill_cycles,2160
mrc_chip-rev2,bench_stall_cycles,0
mrc_chip-rev2,cell_area_um2,296221
mrc_chip-rev2,core_area_um2,3.00155e+06
mrc_chip-rev2,die_area_um2,6.02702e+06
mrc_chip-rev2,excepted_endpoints,476
mrc_chip-rev2,exceptions,32
mrc_chip-rev2,hold_slack_ns,0.066982
mrc_chip-rev2,max_delays_ns,28.474
mrc_chip-rev2,period_ns,8.474
mrc_chip-rev2,power_mw,107.726
mrc_chip-rev2,setup_slack_ns,0
mrc_chip-rev2,synth_cells,11409
mrc_chip-rev2,timed_endpoints,13112
mrc_chip-rev2,wire_length_um,787760
mrc_fill,bench_pass_overhead_cycles,8
mrc_fill,cell_area_um2,391254
mrc_fill,core_area_um2,1.16535e+06
mrc_fill,die_area_um2,1.19246e+06
mrc_fill,excepted_endpoints,0
mrc_fill,exceptions,3
mrc_fill,hold_slack_ns,0.06504
mrc_fill,period_ns,8.474
mrc_fill,power_mw,53.4814
mrc_fill,setup_slack_ns,0.156479
mrc_fill,synth_cells,20515
mrc_fill,timed_endpoints,16355
mrc_fill,wire_length_um,1.6199e+06
