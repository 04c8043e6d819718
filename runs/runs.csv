run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,record,note
mrc_fill_first_route,mrc_fill,global route,-0.77,-6.27,,0,,674315,mrc_fill_first_route.rst,
mrc_fill_reset_budget,mrc_fill,placed,-0.635,-73.9,,,,644024,mrc_fill_reset_budget.rst,port budget of half the period on rst_n
mrc_fill_reset_budget,mrc_fill,placed,0.471,0,,,,642574,mrc_fill_reset_budget.rst,rst_n and scan_en with 70% of the period inside
mrc_fill_route,mrc_fill,placed,0.554,0,-0.288,,,641447,mrc_fill_route.rst,hold at fast before repair
mrc_fill_route,mrc_fill,clock tree,0.40,0,0.03,,,666357,mrc_fill_route.rst,619 hold buffers
mrc_fill_route,mrc_fill,global route,0.01,0,,0,,677755,mrc_fill_route.rst,estimated parasitics
chip_place_outline,mrc_chip,placed,1.11,0.00,,,,196500,mrc_chip_host_out.rst,partition as a pin-only outline; host_out hold -0.709 ns at fast
chip_place_views,mrc_chip,placed,1.11,0.00,-0.82,,,196200,mrc_chip_floorplan.rst,partition views from its tree database (estimate); hold before the tree
chip_place_fall_stretch,mrc_chip,placed,-0.19,-2.05,-1.40,,,197100,mrc_chip_host_out.rst,host_out fall stretch and six delay cells; window 0.891 to 5.086 ns; partition views from its tree database (estimate); hold before the tree
chip_place_scan,mrc_chip,placed,-0.31,-3.44,-1.39,,,227959,mrc_chip_scan.rst,scan chains 2 and 3 of 1048 flops with 3 lockup latches; partition views from its tree database (estimate); hold before the tree
mrc_fill_gds,mrc_fill,placed,0.82,0,,,,642046,mrc_fill_gds.rst,cfg_pass_count kept per bank; ideal clocks
mrc_fill_gds,mrc_fill,clock tree,0.64,0,0.10,,,664013,mrc_fill_gds.rst,685 hold buffers; latest clock arrival 1.701 ns
mrc_fill_gds,mrc_fill,global route,0.38,0,0.00,0,,677719,mrc_fill_gds.rst,estimated parasitics
mrc_fill_gds,mrc_fill,routed,0.049,0,0.091,,0,679514,mrc_fill_gds.rst,sign-off timing group; 5 bank 2 SRAM pins over their slew limit (A_WEN 0.883 of 0.595 ns)
mrc_fill_gds,mrc_fill,routed,0.064,0,0.093,,0,679838,mrc_fill_gds.rst,buffers beside slow inputs; 2 drivers over their capacitance limit (317 fF of 300)
mrc_fill_gds,mrc_fill,final,0.064,0,0.093,,0,679846,mrc_fill_gds.rst,capacitance ECO of 4 cells; whole sign-off passes but for record (no runs/signoff.csv row)
mrc_fill_signoff,mrc_fill,sign-off,0.064,0,0.093,,0,376911,mrc_fill_gds.rst,signoff run signoff/mrc_fill.toml --record: SIGNOFF PASS (29 checks; area is standard cells without filler)
chip_cts_first,mrc_chip,clock tree,0.00,0.00,0.10,,,,mrc_chip_clock_tree.rst,own trunk and tree roots before leaf lifting; core skew 0.729 ns (placement estimate); partition views of fill_snapshot_2047 (estimate)
chip_route_first,mrc_chip,routed,0.00,0.00,0.099,0,0,304139,mrc_chip_clock_tree.rst,flow figures without the host_out lines; io_clk skew 0.692 ns on extracted parasitics; netlist unreadable (cell and net of one name); partition views of fill_snapshot_2047 (estimate)
chip_route_snapshot,mrc_chip,global route,0.00,0.00,0.100,0,,303836,mrc_chip_route.rst,flow figures without the host_out lines; partition views of fill_snapshot_2047 (estimate)
chip_route_snapshot,mrc_chip,routed,0.00,0.00,0.094,0,0,303896,mrc_chip_route.rst,flow figures without the host_out lines; partition views of fill_snapshot_2047 (estimate)
chip_route_snapshot,mrc_chip,sign-off,-0.761,,-0.133,,,303896,mrc_chip_route.rst,sign-off without drc: host_out window at slow and fast; ports on TopMetal2; clock slew 353 ps; partition views of fill_snapshot_2047 (estimate)
chip_route_views,mrc_chip,global route,-0.21,-0.45,-0.009,0,,309569,mrc_chip_route.rst,flow figures without the host_out lines; partition views of its new routed run
chip_route_views,mrc_chip,routed,0.00,0.00,0.095,0,0,310090,mrc_chip_route.rst,flow figures without the host_out lines; hold buffers 2.73% (both levels 3.11%)
chip_route_views,mrc_chip,sign-off,-0.794,,-0.137,,,310090,mrc_chip_route.rst,sign-off without drc: only the host_out lines miss; core_clk skew 0.894 ns and io_clk falling-edge skew 0.656 ns (make check-insertion)
chip_eco,mrc_chip,routed,0.00,0.00,0.094,0,0,310166,mrc_chip_eco.rst,flow figures without the host_out lines after the ECO on the routed database (25 nets routed again)
chip_eco,mrc_chip,sign-off,-0.795,,-0.137,,1078,310166,mrc_chip_eco.rst,first whole run with drc: 28 checks pass; drc fails on the project's fill (AFil.c1 247; GFil.d 7; M2Fil.b to M5Fil.b 824); slack open on the host_out window
chip_eco,mrc_chip,sign-off,-0.795,,-0.137,,0,310166,mrc_chip_eco.rst,second whole run after the fill fixes: SIGNOFF OPEN; 29 checks pass with drc and density; slack open on the host_out window only
mrc_fill_outline,mrc_fill,placed,0.68,0,,,,,mrc_fill_outline.rst,1703.52 um wide with corridors 1:2:1; slow4 (Liberty 0.1.4) +0.51; ideal clocks
mrc_fill_outline,mrc_fill,clock tree,0.20,0,0.10,,,,mrc_fill_outline.rst,358 leaves lifted; sinks 1.681 to 1.786 ns
mrc_fill_outline,mrc_fill,global route,,,,53,,,mrc_fill_outline.rst,first global route: GRT-0116 at the corridor edges and mouths
mrc_fill_outline,mrc_fill,global route,0.17,0,-0.02,0,,,mrc_fill_outline.rst,corridor adjustments 0.15 Metal2 0.3 Metal3 0.05 Metal4; estimated parasitics
mrc_fill_outline,mrc_fill,routed,0.15,0,0.10,,0,695834,mrc_fill_outline.rst,flow extraction; slow4 -0.06 ns on 2 endpoints
mrc_fill_outline,mrc_fill,sign-off,0.148,,0.102,,0,392900,mrc_fill_outline.rst,signoff run signoff/mrc_fill.toml --record: SIGNOFF PASS (29 checks)
chip_outline,mrc_chip,clock tree,,,,,,,chip_outline.rst,segment lockup latch at the partition's north edge: 1131 core leaves lifted and 1240 buffers; flat utilization 0.541 at global route
chip_outline,mrc_chip,global route,0.00,0.00,0.09,0,,,chip_outline.rst,latch beside the chain's last chip flop: 934 tree buffers; flow figures without the host_out lines
chip_outline,mrc_chip,routed,0.00,0.00,0.10,,0,,chip_outline.rst,host_out window on extracted routes: slow setup -0.039 fast hold +0.138 before the ECO's clock line stage
chip_outline,mrc_chip,sign-off,,,0.030,,,305970,chip_outline.rst,every check but drc and the function group (--only): slack passes at both corners with the host_out window
chip_outline,mrc_chip,sign-off,0.000,,0.030,,1,305970,chip_outline.rst,signoff run --record: SIGNOFF FAIL on drc GFil.g (global GatPoly density under 15%); 29 checks pass with slack and the host_out window
make_signoff,mrc_fill,sign-off,0.148,,0.102,,0,392899,make_signoff.rst,make signoff on a clean clone of e17e122: SIGNOFF PASS; same figures as mrc_fill_outline
make_signoff,mrc_chip,sign-off,0.000,,0.030,,0,306786,make_signoff.rst,make signoff on a clean clone of e17e122: SIGNOFF PASS (setup 0.000 at the borrowing scan lockup latch); own checks fail on flat timing -0.019 ns and the partition's 1.848 ns insertion
views_slew,mrc_chip,sign-off,,,,,,,views_slew.rst,trial: partition views at 0.05 ns clock slew; flat timing passes (core_clk +0.163 ns) and skew 0.556 ns; sign-off fails electrical (place3611/X 302.5 fF over 300); stopped before drc; not landed
eco_modes,mrc_chip,sign-off,0.000,,0.029,,,,eco_modes.rst,trial: final ECO alone again on run views_slew's routed chip with capacitance read in both modes; place3611 sized to buf_4; timing group only (--only timing): electrical 19 of 19
fill_setup4,mrc_fill,sign-off,0.214,,0.102,,,,fill_setup4.rst,trial: route and final stages again from run make_signoff's global route with setup repaired at every corner on the extracted routes; timing group only; register paths meet on Liberty revision 0.1.4 (+0.004 ns); scan_out[0] port -0.158 ns on 0.1.4
make_signoff_2,mrc_fill,sign-off,0.214,,0.102,,0,392887,make_signoff_2.rst,make signoff on a clean clone of 8997db8: SIGNOFF PASS; register paths meet on Liberty 0.1.4 (scan_out[0] port -0.158 ns there)
make_signoff_2,mrc_chip,sign-off,,,,,,,make_signoff_2.rst,make signoff on a clean clone of 8997db8: chip timing group (--only timing) fails electrical on _13879_/B1 2.508 ns slew of 2.507; the target's chip sign-off was stopped
make_signoff_2,mrc_chip,sign-off,0.000,,0.028,,0,307274,make_signoff_2.rst,final stage alone again on that run's routed chip with the ECO of 6f81b57 (buf_4 beside the a21oi_2): SIGNOFF PASS; every own check passes (flat core_clk +0.229 ns; skew 0.553 ns)
chip_unit_regions,mrc_chip,global route,-0.052,-0.128,,0,,,chip_unit_regions.rst,"reference: placer alone (run make_signoff_2's chip at global route, same sta script); routed wire 1,087,192 um"
chip_unit_regions,mrc_chip,global route,-0.322,-1.720,,0,,,chip_unit_regions.rst,"trial: segmenter and packer in regions under the partition's ports at density 0.45; routed wire 1,541,059 um; not adopted"
chip_unit_regions,mrc_chip,global route,-0.067,-0.556,,0,,,chip_unit_regions.rst,"trial: regions at density 0.35; routed wire 1,436,623 um; not adopted"
make_signoff_3,mrc_fill,sign-off,0.214,,0.102,,0,392887,make_signoff_3.rst,make signoff on a clean clone of 4fc4efd: SIGNOFF PASS; same figures as run make_signoff_2
make_signoff_3,mrc_chip,sign-off,0.000,,0.028,,0,307274,make_signoff_3.rst,make signoff on a clean clone of 4fc4efd: SIGNOFF PASS (29 checks); every own check passes; MAKE SIGNOFF PASS in 188 minutes
make_signoff_3,both,flat timing on Liberty 0.1.4,0.000,,-0.005,,,,make_signoff_3.rst,make signoff-flat-timing-kit on the sign-off files: setup met (core_clk +0.030 ns); shift-mode hold at fast -0.005 ns at u_regfile.write_addr_held[2]; func hold +0.016 ns
chip_pad_ring,mrc_chip,placed,,,,,,,chip_pad_ring.rst,"host_out window on placement parasitics with an I/O supply pair after every four outputs and a buf_16 pad driver on every line: latest change 5.044 ns at slow, earliest 1.088 ns at fast (release 1.2: 5.041 and 1.079)"
base_layers,mrc_fill,global route,0.14,,0.04,0,,,base_layers.rst,"Liberty 0.1.4 at every stage, spares in; flow's estimate"
base_layers,mrc_fill,sign-off,0.054,,0.099,,,,base_layers.rst,"second route with the half-gap decap filler (v2): slack met at every corner and mode; electrical fails on u_bank0.u_hi.u_macro/A_DOUT[43] at 118.4 fF of 64"
base_layers,mrc_chip,sign-off,0.066,,-0.060,,,336559,base_layers.rst,"functional worst setup a register path; host_out hold -0.060 ns and shift hold -0.039 ns at fast; crossing entry mended since; flat utilization 0.546"
clock_lift,mrc_fill,sign-off,-0.103,,,,,,clock_lift.rst,"fill v3: non-leaf clock nets on Metal4 and Metal5 with subtree lifting; the router kept most long clock nets on Metal2 and Metal3, given up"
clock_lift,mrc_fill,route,,,,,,,clock_lift.rst,"fill v4: subtree lifting (36 stages for 347); own insertion 1.795 ns and skew 0.279 ns nominal, both within the partition's shares"
clock_lift,mrc_chip,route,,,,,,,clock_lift.rst,"chip v5 on fill v4, flow parasitics: host_out window 1.115 to 4.851 ns (met), core_clk and shift skew 0.677 ns (open), flat utilization 0.525; not signed off"
clock_lift,mrc_fill,sign-off,0.069,,0.099,,0,387400,clock_lift.rst,"fill v4 after the ECO's slew fix: SIGNOFF PASS, 29 checks, DRC 3,595 s"
early_lift,mrc_chip,route,,,,,,,early_lift.rst,"chip v8 on fill v4, flow parasitics: core_clk skew 0.539 ns and shift skew 0.555 ns; its sign-off subset failed grid and ir (host_out stage supplies) and hold at fast (-0.001 ns)"
early_lift,mrc_chip,sign-off,0.040,,0.063,,,298763,early_lift.rst,"chip v10 on fill v4: sign-off subset without DRC and the RTL and bench groups passes 19 checks; skew on sign-off parasitics 0.564 ns, shift 0.582 ns"
make_signoff_4,mrc_fill,sign-off,0.069,,0.099,,0,387402,make_signoff_4.rst,"clone of 6255e1a, run by hand after the step found stale files in its folder: SIGNOFF PASS, 28 checks, DRC 2,472 s, figures equal to fill v4"
make_signoff_4,mrc_chip,sign-off,-0.589,,,,,,make_signoff_4.rst,"clone of 6255e1a: setup -0.589 ns at slow from the partition's load_ready into the segmenter, one SRAM output load and one clock slew over the limits; DRC stopped; not signed off"
chip_eco_trials,mrc_chip,sign-off,0.049,,0.065,,,,chip_eco_trials.rst,"chip c4 on make_signoff_4's routes: sign-off groups slack, electrical and clocks pass; own skew checks 0.530 ns core_clk and shift on flow parasitics"
make_signoff_5,mrc_fill,sign-off,0.069,,0.099,,0,387402,make_signoff_5.rst,"clean make signoff of 1b23ea0: SIGNOFF PASS, 28 checks, DRC 3,466 s; partition alone on sign-off files: nominal insertion 1.850 ns (1.8) and skew 0.302 ns (0.3) over its shares"
make_signoff_5,mrc_chip,sign-off,0.049,,0.065,,0,296462,make_signoff_5.rst,"clean make signoff of 1b23ea0: SIGNOFF PASS, 29 checks, DRC 3,019 s, IR drop 1.85%; flat timing func slow -0.156 ns across the partition boundary; MAKE SIGNOFF FAIL"
partition_clock_eco,mrc_fill,route,,,,,,,partition_clock_eco.rst,"fill v7: clock edits in the route stage after detailed routing; the detailed router crashed (signal 11) when it drew the changed nets again"
partition_clock_eco,mrc_fill,route,,,,,,,partition_clock_eco.rst,"fill v8: clock edits on the global routes' estimate; latest register 1.82 ns on the flow's extraction, later than v5's 1.73 ns; given up"
partition_clock_eco,mrc_fill,sign-off,-0.380,,0.087,,,,partition_clock_eco.rst,"fill v11, v5's routes with the clock edits in the final ECO: sign-off groups slack (only scan_in[2] over the new budget, built under the old one), electrical and clocks; own shares on sign-off files 1.734 ns and 0.272 ns"
partition_clock_eco,mrc_fill,sign-off,0.061,,0.068,,,,partition_clock_eco.rst,"fill v9, placed with the new constraints: sign-off groups slack, electrical and clocks pass; own shares on sign-off files 1.746 ns and 0.220 ns nominal, 1.833 ns derated"
partition_clock_eco,mrc_chip,sign-off,0.000,,0.065,,,,partition_clock_eco.rst,"chip c10 on fill v9: sign-off groups slack, electrical and clocks pass; flat timing passes in every mode and corner (func slow +0.051 ns); shift skew 0.677 ns over 0.6 ns"
partition_clock_eco,mrc_chip,sign-off,0.000,,0.065,,,,partition_clock_eco.rst,"chip c11, c10's routes with synchronizer pairs on a copy of their leaf buffer: sign-off groups slack, electrical and clocks pass; flat timing passes (func slow +0.051 ns); core_clk skew 0.542 ns, shift mode 0.563 ns"
make_signoff_6,mrc_fill,sign-off,0.156,,0.065,,0,391254,make_signoff_6.rst,"clean make signoff of a7822da, release 1.3: SIGNOFF PASS, 28 checks, DRC 2,125 s; partition alone on sign-off files: nominal insertion 1.745 ns (1.8), nominal skew 0.221 ns (0.3)"
make_signoff_6,mrc_chip,sign-off,0.042,,0.067,,0,296221,make_signoff_6.rst,"clean make signoff of a7822da, release 1.3: SIGNOFF PASS, 29 checks, DRC 1,862 s, IR drop 1.91%; flat timing passes (func slow +0.042 ns); shift skew 0.549 ns; MAKE SIGNOFF PASS in 170 minutes"
insertion_flow_netlist,mrc_fill,own check,,,,,,,insertion_flow_netlist.rst,"make check-insertion-fill on a final database reads a netlist of every cell written from it with the flow's extraction: fill v5 runs (nominal skew 0.329 ns, fails on its layout), make_signoff_6's partition passes (1.704 ns, 0.208 ns)"
metal_rev1,mrc_chip,sign-off,0.042,,0.067,,0,296221,metal_rev1.rst,"metal revision 1 on make_signoff_6's base databases: 34 spares, 112 nets routed in 6 rounds with the rest held; revised chip's SIGNOFF PASS, 30 checks (frozen cells 0, nets_rerouted 105, DRC clean, LVS clean), recorded; every own check passes; XOR changes Metal1-5 and vias only"
base_rebuild,mrc_chip,GDS,,,,,,,metal_rev1.rst,"release 1.3 rebuilt from a fresh clone of 7b03a19: make check-base-digest passes, 20 base layers match run make_signoff_6's digest"
make_signoff_7,mrc_chip,sign-off,-0.300,,0.068,,0,280840,make_signoff_7.rst,"clean make signoff of e5cff22, the chip laid out again with the host_in ready fix in RTL: MAKE SIGNOFF FAIL, 4 steps (sign-off setup at slow, flat timing, flat utilization 0.522, io_clk and shift skew); floorplan check passes on the final chip and fails on its bad input"
make_signoff_8,mrc_chip-rev2,sign-off,0.051,,0.065,,0,289610,make_signoff_8.rst,"clean make signoff of 66543db, metal revision 2 on a rebuilt release 1.3: revised chip SIGNOFF PASS (30 checks, frozen cells 0, nets_rerouted 15), XOR and every own check pass; MAKE SIGNOFF FAIL on the base-layer digest, the partition's detailed route differing from release 1.3's"
make_signoff_9,mrc_chip-rev2,sign-off,0.042,,0.067,,0,296221,make_signoff_9.rst,"clean make signoff of 192d797 (release 1.4, metal revision 2 of release 1.3): MAKE SIGNOFF PASS in 84 min; mrc_fill and base chip figures equal run make_signoff_6's, base digest PASS, revised chip SIGNOFF PASS (30 checks, frozen cells 0, nets_rerouted 20), XOR PASS, every own check of both chips passes"
