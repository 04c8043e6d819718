# DESIGN RULES AFTER HOLD REPAIR
# The stage repairs slew and capacitance before it repairs hold, so a delay cell can be left
# driving a long route across the bank stack. The SRAM pins (0.6 ns, 0.064 pF) and the read
# registers then missed their limits after extraction, which reads these routes about a quarter
# heavier than the estimate. Design rules are repaired again here with a wider margin.
estimate_parasitics -global_routing
repair_design -slew_margin 35 -cap_margin 35 -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
