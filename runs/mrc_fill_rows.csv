run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2
mrc_fill_first_route,mrc_fill,global route,-0.77,-6.27,,0,,674315
mrc_fill_reset_budget,mrc_fill,placed,-0.635,-73.9,,,,644024
mrc_fill_reset_budget,mrc_fill,placed,0.471,0,,,,642574
mrc_fill_route,mrc_fill,placed,0.554,0,-0.288,,,641447
mrc_fill_route,mrc_fill,clock tree,0.40,0,0.03,,,666357
mrc_fill_route,mrc_fill,global route,0.01,0,,0,,677755
