run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note,record
chip_place_outline,mrc_chip,detailed placement,1.11,0.00,,,,196500,partition as a pin-only outline; host_out hold -0.709 ns at fast,mrc_chip_host_out.rst
chip_place_views,mrc_chip,detailed placement,1.11,0.00,-0.82,,,196200,partition views from its tree database (estimate); WNS and TNS at slow; hold before the tree,mrc_chip_floorplan.rst
