run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,record,note
chip_cts_first,mrc_chip,clock tree,0.00,0.00,0.10,,,,mrc_chip_clock_tree.rst,own trunk and tree roots before leaf lifting; core skew 0.729 ns (placement estimate); partition views of fill_snapshot_2047 (estimate)
chip_route_first,mrc_chip,routed,0.00,0.00,0.099,0,0,304139,mrc_chip_clock_tree.rst,flow figures without the host_out lines; io_clk skew 0.692 ns on extracted parasitics; netlist unreadable (cell and net of one name); partition views of fill_snapshot_2047 (estimate)
chip_route_snapshot,mrc_chip,global route,0.00,0.00,0.100,0,,303836,mrc_chip_route.rst,flow figures without the host_out lines; partition views of fill_snapshot_2047 (estimate)
chip_route_snapshot,mrc_chip,routed,0.00,0.00,0.094,0,0,303896,mrc_chip_route.rst,flow figures without the host_out lines; partition views of fill_snapshot_2047 (estimate)
chip_route_snapshot,mrc_chip,sign-off,-0.761,,-0.133,,,303896,mrc_chip_route.rst,sign-off without drc: host_out window at slow and fast; ports on TopMetal2; clock slew 353 ps; partition views of fill_snapshot_2047 (estimate)
chip_route_views,mrc_chip,global route,-0.21,-0.45,-0.009,0,,309569,mrc_chip_route.rst,flow figures without the host_out lines; partition views of its new routed run
chip_route_views,mrc_chip,routed,0.00,0.00,0.095,0,0,310090,mrc_chip_route.rst,flow figures without the host_out lines; hold buffers 2.73% (both levels 3.11%)
chip_route_views,mrc_chip,sign-off,-0.794,,-0.137,,,310090,mrc_chip_route.rst,sign-off without drc: only the host_out lines miss; core_clk skew 0.894 ns and io_clk falling-edge skew 0.656 ns (make check-insertion)
