# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again now that the tree exists, so that port delays count from the
# mean register arrival. Timing repair follows here, because the stock repair after the tree
# would still see the delays from before it.
set ::clock_tree_built 1
source $::env(FILL_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
